# Clock arrival at every register of the flat design

source [file join [file dirname [info script]] flat_design.tcl]

set out $::env(FLAT_OUT)

# Check the parasitics
set missing [unannotated_loaded_nets $out/unannotated.txt]
set summary [open $out/summary.tsv w]
puts $summary "annotation\t[llength $missing]\t[lrange $missing 0 4]"
puts "clock_tree: [llength $missing] loaded nets lack parasitics"

# Write the early and late rising arrival at each register and macro clock pin
set count 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set kind [expr {[string match RM_IHPSG13* $master] ? "macro" : "register"}]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $summary [join [list $kind [get_full_name $pin] $master [join $clocks ,] $early $late] \t]
  incr count
}

# Write the arrival where the clock enters each stripe
foreach stripe $stripes {
  foreach pin [entry_pins $stripe clk] {
    puts $summary [join [list branch [get_full_name $pin] $stripe core_clk \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
  }
}
close $summary
puts "clock_tree: $count clock pins written"
puts "clock_tree: done"
