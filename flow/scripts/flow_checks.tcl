# Flow checks on the placed database

set failures 0
proc flow_fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Load the placed database with both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Read the committed SDC as sign-off reads it, and catch every name that matches nothing
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects} $line]} { flow_fail "$::env(CHECK_SDC) names nothing: $line" }
}

# Find endpoints without a constraint; one bounded by set_max_delay counts as constrained
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_report [utl::teeStringEnd]
set listed 0
foreach line [split $setup_report "\n"] {
  if {[string match "Warning: There *unconstrained endpoint*" $line]} {
    set listed 1
    continue
  }
  if {!$listed || ![string match "  *" $line]} {
    set listed 0
    continue
  }
  set pin [string trim $line]
  set path [find_timing_paths -to [get_pins $pin] -path_delay max]
  if {![llength $path] || [get_property [lindex $path 0] slack] eq "INF"} {
    flow_fail "unconstrained endpoint $pin"
  } else {
    puts "note: $pin is bounded by set_max_delay alone"
  }
}

# Hold every macro to the core, the manufacturing grid, its symmetry and its neighbours
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    flow_fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    flow_fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    flow_fail "macro $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set master [$inst getMaster]
  if {($orient in {MX R180} && ![$master getSymmetryX]) || ($orient in {MY R180} && ![$master getSymmetryY])} {
    flow_fail "macro $name is placed $orient, which its LEF does not allow"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      flow_fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Check the placement of every cell
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is illegal: $message"
}

# Connect every supply pin and check that each supply net reaches all of them
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open} { flow_fail "$open supply pins are unconnected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    flow_fail "supply net $net: $message"
  }
}

if {$failures} {
  puts "Flow checks failed $failures times with $::env(CHECK_SDC)"
  exit 1
}
puts "Flow checks passed with $::env(CHECK_SDC)"
