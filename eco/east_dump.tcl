# East region cells for the ECO's pictures

read_db $::env(EAST_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Name the cells that the ECO takes out
set removed [dict create]
set channel [open $::env(EAST_REMOVED) r]
foreach name [split [string trim [read $channel]] "\n"] { dict set removed $name 1 }
close $channel

# Sort the cells of the east region into released, new and taken out
set groups [dict create released {} eco {} "taken out" {}]
set x1 1e12
set y1 1e12
set x2 0
set y2 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set rect [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] \
    [expr {[$box yMax] / $units}]]
  set name [$inst getName]
  if {[$master isBlock]} {
    if {[string match u_fifo* $name]} { lappend macros $rect }
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  if {![regexp {^(eco12_)?u_(fifo[0-3]|event_merger|event_output|status_block|lane_align|east_reset_release)} $name] &&
      ![dict exists $removed $name] && ![string match eco12_* $name]} continue
  if {[dict exists $removed $name]} {
    dict lappend groups "taken out" $rect
  } elseif {[string match eco12_* $name]} {
    dict lappend groups eco $rect
  } else {
    dict lappend groups released $rect
  }
  lassign $rect a b c d
  set x1 [expr {min($x1, $a)}]
  set y1 [expr {min($y1, $b)}]
  set x2 [expr {max($x2, $c)}]
  set y2 [expr {max($y2, $d)}]
}

# Write the dump in the form that scripts/layout_picture.py reads
proc json_rects {rects} { return "\[[join [lmap r $rects { format {[%.2f, %.2f, %.2f, %.2f]} {*}$r }] {, }]\]" }
set channel [open $::env(EAST_JSON) w]
puts $channel "\{\"die\": [format {[%.2f, %.2f, %.2f, %.2f]} $x1 $y1 $x2 $y2],"
puts $channel " \"macros\": \[[join [lmap r $macros { format {{"box": [%.2f, %.2f, %.2f, %.2f]}} {*}$r }] {, }]\],"
set parts {}
dict for {group rects} $groups {
  if {[llength $rects]} { lappend parts "\"$group\": [json_rects $rects]" }
}
puts $channel " \"cells\": \{[join $parts {, }]\}\}"
close $channel
puts "east_dump: [llength [dict get $groups released]] released, [llength [dict get $groups eco]] new and [llength [dict get $groups {taken out}]] taken-out cells"
