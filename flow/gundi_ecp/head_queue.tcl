# FIFO head queue by connectivity

# Return the cells of one FIFO's head queue: its queue_word and queue_valid registers with their tie cells, and
# every gate of the FIFO that drives mostly queue cells, repeated until no gate joins
# The gates are anonymous after synthesis, so they are found from the registers back through their loads. A gate
# joins when more than half of the pins that it drives belong to the queue, which takes in the select and
# incoming-word logic and leaves out logic shared with the SRAM's write side.
proc head_queue_cells {block owner} {
  set queue [dict create]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match $owner/* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] isSequential]} {
      if {[regexp {^[^/]+/queue_(word|valid)\\} [$inst getName]]} { dict set queue $inst 1 }
    } else {
      lappend gates $inst
    }
  }

  # Find each gate's loads once
  set loads [dict create]
  foreach gate $gates {
    set cells {}
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {[$load getInst] ne $gate} { lappend cells [$load getInst] }
      }
    }
    dict set loads $gate $cells
  }

  # Grow the queue back from its registers
  set changed 1
  while {$changed} {
    set changed 0
    foreach gate $gates {
      if {[dict exists $queue $gate]} continue
      set cells [dict get $loads $gate]
      set inside 0
      foreach cell $cells {
        if {[dict exists $queue $cell]} { incr inside }
      }
      if {[llength $cells] && 2 * $inside > [llength $cells]} {
        dict set queue $gate 1
        set changed 1
      }
    }
  }
  return $queue
}
