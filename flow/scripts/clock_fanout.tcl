# Clock fanout repair

# Split every clock-buffer net over the fanout limit into groups behind buffers of the driver's own type
# The tree builder can close an H-tree early on a small sink region, and then one root buffer drove 16 leaf
# buffers (the u_pixel_correct hold clock, 96 registers) against the cells' fanout limit of 8. Every load of such
# a net gets one more buffer, so the branches stay balanced.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf* [$master getName]]} continue

    # Order the loads from west to east, and cut them into equal groups
    set ordered [lsort -integer -index 0 [lmap iterm $loads {
      list [lindex [$iterm getAvgXY] 1] $iterm
    }]]
    set groups [expr {([llength $ordered] + $limit - 1) / $limit}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]

    # Drive each group from a new buffer at the group's centre
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
      set group [lrange $ordered $first [expr {$first + $size - 1}]]
      set name "[[$driver getInst] getName]_split$first"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      set x 0
      set y 0
      foreach load $group {
        set iterm [lindex $load 1]
        lassign [$iterm getAvgXY] ok px py
        incr x $px
        incr y $py
        $iterm disconnect
        $iterm connect $branch
      }
      set count [llength $group]
      $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
      $buffer setPlacementStatus PLACED
      foreach iterm [$buffer getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $net
        } else {
          $iterm connect $branch
        }
      }
    }
    puts "split_clock_fanout: [$net getName], [llength $loads] loads in $groups groups"
    incr split
  }
  puts "split_clock_fanout: $split nets split"
}
