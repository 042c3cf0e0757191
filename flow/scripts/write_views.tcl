# Hand-off views

# Load the routed level at one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::env(FLOW_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# Read this corner's file of sign-off's extraction
# Sign-off names each file after its corner and conditions (slow_1p08V_125C.spef), and extracts with max RC at the
# slow corner, min RC at the fast one and nominal RC at the typical one.
set corner [lindex $::env(CORNERS) 0]
if {![info exists ::env(VIEWS_PARASITICS)] || $::env(VIEWS_PARASITICS) eq ""} {
  error "write_views: VIEWS_PARASITICS names no folder of sign-off's per-corner parasitics"
}
set spef [glob -nocomplain -types f -directory $::env(VIEWS_PARASITICS) ${corner}_*.spef]
if {[llength $spef] != 1} {
  error "write_views: [llength $spef] files match $::env(VIEWS_PARASITICS)/${corner}_*.spef, where one is needed"
}
set spef [lindex $spef 0]
read_spef $spef
puts "write_views: $::env(DESIGN_NAME) at the $corner corner on $spef"
set_propagated_clock [all_clocks]

# Check that every loaded net carries parasitics
# A driver counts when its net reaches a cell input or an output port, so spare outputs and dummy loads are left out.
set listing $::env(REPORTS_DIR)/views_${corner}_unannotated.rpt
report_parasitic_annotation -report_unannotated > $listing
set stream [open $listing]
set lines [split [read $stream] \n]
close $stream
set listed 0
set drivers {}
foreach line $lines {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr listed $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend drivers $name
  } elseif {[string trim $line] ne "" && ![regexp {^  \S+$} $line]} {
    error "write_views: unread line in $listing: $line"
  }
}
if {$listed != [llength $drivers]} {
  error "write_views: $listing counts $listed drivers and lists [llength $drivers]"
}

# Keep the drivers whose nets have loads
# A name that is found neither as a pin nor as a net counts as lacking parasitics.
set missing {}
foreach name $drivers {
  set exact [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet $exact]
  }
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
  } else {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      set net [get_nets -quiet $exact]
    }
    if {$net eq ""} {
      lappend missing $name
      continue
    }
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set port [get_ports -quiet [get_full_name $net]]
  if {[llength $loads] || ($port ne "" && [get_property $port direction] eq "output")} {
    lappend missing $name
  }
}
puts "write_views: [llength $missing] loaded nets lack parasitics"
if {[llength $missing]} {
  error "write_views: [llength $missing] loaded nets lack parasitics from $spef, first [lrange $missing 0 4] (see $listing)"
}

# Keep the source latency out of the model, so that the top adds its own tree
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
report_clock_latency -include_internal_latency

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
