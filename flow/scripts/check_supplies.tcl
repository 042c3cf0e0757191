# Supply connections

# Connect every supply pin, new cells too, and stop on one left open
global_connect
set open {}
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { set placed 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $open]} {
  utl::error FLW 910 "[llength $open] supply pins are unconnected, first [lindex $open 0]."
}

# Check that each supply net is one piece, with the cells once all are placed
foreach net {VDD VSS} {
  if {$placed} {
    check_power_grid -net $net
  } else {
    check_power_grid -net $net -floorplanning
  }
}
