# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
# The routed database, or the finished one for a second pass in another mode (ECO_SOURCE)
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_3_fillcell.odb"}]
# A hold pass leaves out the level's step, the marker nets, and the repair of slew, capacitance and setup
# It loads no constraints with the database, since the flow's own file is func mode's, and reading shift mode's
# file over it crashed the timer at the first arrival in a trial on run top-21's databases. The mode's file follows.
set hold_only [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY)}]
# A setup pass (ECO_SETUP_ONLY) leaves out the same, and the hold repair; it strengthens the worst setup paths'
# slow stages (ECO_STRENGTHEN) and repairs setup, on the extraction of the passes before it
set setup_only [expr {[info exists ::env(ECO_SETUP_ONLY)] && $::env(ECO_SETUP_ONLY)}]
if {$hold_only || $setup_only} {
  set ::env(ECO_PRE_REPAIR_TCL) ""
  set ::env(ECO_REROUTE_MARKERS) 0
  set channel [open $::env(RESULTS_DIR)/eco_mode.sdc w]
  puts $channel "# Written by flow/scripts/eco.tcl: no constraints, since the pass reads LEVEL_SDC next"
  close $channel
  load_design $source eco_mode.sdc
} else {
  load_design $source 5_1_grt.sdc
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Trim every signal pin to a wire's width across the layer's direction
# The 0.21 um pins sat 5 nm proud of the 0.20 um wires on their track, and where the router jogged into a pin beside
# it, the step was left as a spacing marker (11 east-edge pins of the stripe in every run).
set trimmed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set width [$layer getWidth]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$horizontal && $y2 - $y1 > $width} {
        set y1 [expr {($y1 + $y2 - $width) / 2}]
        set y2 [expr {$y1 + $width}]
      } elseif {!$horizontal && $x2 - $x1 > $width} {
        set x1 [expr {($x1 + $x2 - $width) / 2}]
        set x2 [expr {$x1 + $width}]
      } else {
        continue
      }
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      incr trimmed
    }
  }
}
puts "eco: $trimmed pin shapes trimmed"

# Take the nets of the router's last markers, to route them again
# The flow's detailed routing ends with its markers in a few clusters where clock nets with their wider spacing
# meet signal nets on Metal2. Their wires are taken out and routed again from their global routes, with the rest
# of the routing held. Edge-pin nets are left to the trim.
set marked [dict create]
if {[info exists ::env(ECO_REROUTE_MARKERS)] && $::env(ECO_REROUTE_MARKERS)} {
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {_ name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet [string map {\\ ""} $name]]
      if {$net eq "NULL"} { set net [$block findNet $name] }
      if {$net eq "NULL"} { error "eco: marker net $name not found" }
      if {[$net getSigType] in {SIGNAL CLOCK} && ![llength [$net getBTerms]]} { dict set marked [$net getName] 1 }
    }
  }
  close $report
  puts "eco: [dict size $marked] nets of the router's markers to route again"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# Where the level leaves the repair out, route the marker nets again and stop
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  if {[dict size $marked]} {
    foreach name [dict keys $marked] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route {*}$route_args
    check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
  }
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Time the routed nets from sign-off's parasitics, one file a corner
# The flow's own extraction has lower via resistance and no corner spread, and read the top's worst setup path
# 0.58 ns better than sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [glob $::env(ECO_PARASITICS)/${corner}_*.spef]
}

# Read the constraints again, so that the port budgets count from the mean clock arrival over the extracted tree
# Read before the parasitics, the mean came from a tree without wires, and the stripe's port budgets were 0.203 ns
# off sign-off's in run stripe-22: its ECO buffered 65 output ports that sign-off had at +0.12 to +0.25 ns.
read_sdc $::env(LEVEL_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns

# Leave the crossings between core_clk and axi_clk out of hold repair when both corners are loaded, as after the tree
# With both corners loaded, a generated clock takes the slow corner's latency at the fast corner too. A level that
# runs its ECO one corner a session (ECO_PASSES) times the crossings as sign-off does.
set crossings [expr {[llength [get_clocks -quiet axi_clk]] > 0 && [llength $::env(CORNERS)] > 1}]
if {$crossings} {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
}

# Note every cell's place and master, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Run the level's own step on the routed parasitics, ahead of the repair
set ::eco_extra_nets {}
if {[info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
  source $::env(ECO_PRE_REPAIR_TCL)
}

# Take out chains of buffers that only add delay: four or more in series, each driving only the next, within a
# small box (100 um unless the level sets it), where the level asks for it
# In run top-22 the setup repair after global routing kept adding unit buffers on one net of u_fifo2 while its
# worst slack stood still (iterations 40 to 110), and left 35 of them in series within 52 um. After routing they
# took 3.3 ns of the path from u_lane_align/stripe_frontier_tag[4] to u_fifo2/lead_equals[2], which sign-off read at
# -0.072 ns, and the ECO's repair could not rebuffer that driver (RSZ-0075). Long-wire repeaters span far more.
proc eco_remove_local_chains {span_limit} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$span_limit * $units}]

  # Find the chains first, by name, since taking one out destroys instances later in the list
  set chains {}
  foreach inst [$block getInsts] {
    if {![eco_is_chain_buffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    set driver [eco_net_driver $input]
    if {$driver ne "" && [eco_is_chain_buffer $driver] && [llength [$input getITerms]] == 2} continue
    set chain [list $inst]
    while 1 {
      set net [[[lindex $chain end] findITerm X] getNet]
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} break
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { set next [$iterm getInst] }
      }
      if {![eco_is_chain_buffer $next]} break
      lappend chain $next
    }
    if {[llength $chain] < 4 || [llength [$input getBTerms]]} continue
    set xs [lmap buffer $chain { lindex [$buffer getLocation] 0 }]
    set ys [lmap buffer $chain { lindex [$buffer getLocation] 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $limit} continue
    lappend chains [list [$input getName] [lmap buffer $chain { $buffer getName }] $span]
  }

  # Hang each chain's last load on the net in front of the chain
  set removed 0
  foreach entry $chains {
    lassign $entry input_name names span
    set input [$block findNet $input_name]
    foreach name $names {
      set buffer [$block findInst $name]
      set output [[$buffer findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
    lappend ::eco_extra_nets $input_name
    puts [format "eco: chain of %d buffers from %s within %.0f um taken out" [llength $names] [lindex $names 0] \
      [expr {$span / double($units)}]]
  }
  puts "eco: $removed buffers in [llength $chains] chains taken out"
}

proc eco_is_chain_buffer {inst} {
  if {$inst eq ""} { return 0 }
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
  set output [[$inst findITerm X] getNet]
  return [expr {$output ne "NULL" && [$output getSigType] eq "SIGNAL"}]
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

if {!$hold_only && !$setup_only && [info exists ::env(ECO_REMOVE_LOCAL_CHAINS)] && $::env(ECO_REMOVE_LOCAL_CHAINS)} {
  eco_remove_local_chains [expr {[info exists ::env(ECO_CHAIN_SPAN)] ? $::env(ECO_CHAIN_SPAN) : 100}]
}

# Size up every driver that still carries more than its capacitance or slew limit on the routed parasitics
# repair_design buffers a net by its Steiner tree, not its route, so a routed detour can stay over the limit after
# it: in run stripe-19 the ECO found 3 capacitance misses, inserted one buffer, and sign-off still read 356.2 fF
# on u_peak_detect/place11493/X (sg13g2_buf_1) and 354.3 fF on u_centroid/_09401_/X against 300 fF. Each such
# driver takes the next drive of its own function (sg13g2_buf_1, _2, _4 ...) until its limit covers the load.
# A slew miss at a load pin, such as an SRAM input with its own tighter limit, sizes up the driver of its net. In
# run top-34 sign-off read 0.797 ns against 0.595 ns at u_fifo3/u_sram/u_macro/A_DIN[28], behind a sg13g2_buf_1
# 290 um away.
proc eco_violating_drivers {} {
  set pins {}
  foreach check {-max_capacitance -max_slew} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![string match "*(VIOLATED)*" $line]} continue
      set pin [get_pins -quiet [lindex $line 0]]
      if {![llength $pin]} { error "eco: $check miss on [lindex $line 0], which is not an instance pin" }
      if {[get_property $pin direction] ne "output"} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} { error "eco: $check miss on [get_full_name $pin] without one driver" }
        set pin $driver
      }
      set name [get_full_name $pin]
      if {[lsearch -exact $pins $name] < 0} { lappend pins $name }
    }
  }
  return $pins
}

proc eco_drive_up {} {
  set db [ord::get_db]
  set sized 0
  for {set round 0} {$round < 4} {incr round} {
    set pins [eco_violating_drivers]
    if {![llength $pins]} break
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} { error "eco: capacitance miss on $name, which is not an instance pin" }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_)([0-9]+)$} $master _ stem drive]} { error "eco: no drive strength in $master at $name" }
      set bigger ""
      foreach next {2 3 4 8 12 16} {
        if {$next > $drive && [$db findMaster $stem$next] ne "NULL"} { set bigger $stem$next; break }
      }
      if {$bigger eq ""} {
        puts "eco: $name of $master is over its capacitance or slew limit and has no larger drive"
        continue
      }
      $inst swapMaster [$db findMaster $bigger]
      puts "eco: [$inst getName] sized up from $master to $bigger for the load on $name"
      incr sized
    }
  }
  set left [llength [eco_violating_drivers]]
  puts "eco: $sized drivers sized up for capacitance or slew, $left pins still over their limit"
}

# Strengthen the slow stages of the worst setup paths, where the level asks for it (ECO_STRENGTHEN: a slack below
# which a path counts, a transition above which a stage counts, and how many paths), after the setup repair of a
# first pass and ahead of it in a setup pass
# On a routed database the repair cannot rebuffer a net (RSZ-0075, makeBufferedNet failed), so a long net behind a
# weak gate keeps its slow transition. In run top-29 the one startpoint u_lane_align/stripe_frontier_tag[5] missed
# setup at sign-off by up to 0.599 ns into u_fifo2, through an sg13g2_xnor2_1 on 98 fF (1.02 ns), another on 53 fF
# (0.62 ns) and an sg13g2_buf_1 on 96 fF (0.57 ns). A buffer is made two sizes larger (at most sg13g2_buf_16); a gate
# takes its next drive of the same function where the library has one, and otherwise an sg13g2_buf_8 beside it that
# takes over all its loads. Clock nets and nets with a port are left alone.
proc eco_strengthen_paths {slack_limit slew_limit count} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes {1 2 4 8 16}
  set stages [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $slack_limit] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $slew_limit} continue
      dict set stages [get_full_name $pin] $slew
    }
  }
  set sized 0
  set buffered 0
  dict for {name slew} $stages {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master _ stem drive]} continue
    if {[string match sg13g2_buf_* $master]} {
      set position [lsearch $sizes $drive]
      if {$position < 0 || $position >= [llength $sizes] - 1} continue
      set bigger sg13g2_buf_[lindex $sizes [expr {min($position + 2, [llength $sizes] - 1)}]]
      $inst swapMaster [$db findMaster $bigger]
      puts [format "eco: %s sized from %s to %s (%.3f ns at %s)" [$inst getName] $master $bigger $slew $name]
      incr sized
      continue
    }
    set bigger ""
    foreach next {2 4 8} {
      if {$next > $drive && [$db findMaster $stem$next] ne "NULL"} { set bigger $stem$next; break }
    }
    if {$bigger ne ""} {
      $inst swapMaster [$db findMaster $bigger]
      puts [format "eco: %s sized from %s to %s (%.3f ns at %s)" [$inst getName] $master $bigger $slew $name]
      incr sized
      continue
    }
    set buffer_name "eco_drive_[$inst getName]"
    regsub -all {[^A-Za-z0-9_]} $buffer_name _ buffer_name
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $buffer_name]
    set output [odb::dbNet_create $block "${buffer_name}_net"]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_extra_nets [$net getName]
    puts [format "eco: %s put behind %s (%s, %.3f ns at %s)" $buffer_name [$inst getName] $master $slew $name]
    incr buffered
  }
  puts "eco: [dict size $stages] slow stages on paths under $slack_limit ns, $sized sized, $buffered buffered"
}

# Repair slew, capacitance, setup and hold
remove_fillers
global_route -start_incremental

# Buffer slow nets inside the cells' limits, by the level's margins (50% of slew and 20% of capacitance unless set)
# Unit-drive cells on 0.35 to 0.45 pF nets round the stripe's SRAMs passed the 2.5 ns slew limit at 2.3 ns, and
# cost the configuration response path 2 ns of setup. A margin counts every net near the limit as a miss, so on a
# level repaired with margins before routing the ECO takes a small one, to keep the changes few.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 50}]
set cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 20}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]

# Pass a pass's own setup repair options, such as -skip_buffer_removal where buffer removal crashes
set setup_args [expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : ""}]
if {$setup_only} {
  # Size up the drivers of capacitance and slew misses, which the first pass's repair_design leaves where it timed
  # a rebuilt net on estimates; this pass reads the extraction of every net
  eco_drive_up
  if {[info exists ::env(ECO_STRENGTHEN)] && $::env(ECO_STRENGTHEN) ne ""} {
    eco_strengthen_paths {*}$::env(ECO_STRENGTHEN)
    report_worst_slack -max
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_args
} elseif {!$hold_only} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  eco_drive_up
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_args
  if {[info exists ::env(ECO_STRENGTHEN)] && $::env(ECO_STRENGTHEN) ne ""} {
    eco_strengthen_paths {*}$::env(ECO_STRENGTHEN)
    report_worst_slack -max
  }
}
# Hold margin, 0.05 ns unless the level sets it
# The repair first keeps the setup margin on every path it delays, then mends what that left at the cost of setup.
# In run stripe-25, which had only the second call, two hold cells on the branch of an output port's net took
# 1.47 ns of the port's path, which sign-off read at +0.032 ns of setup.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
if {!$setup_only} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
if {$crossings} {
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
  unset_path_exceptions -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalise the new and resized cells only
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
detailed_placement

# Undo a resize that fits only far from its place (50 um unless the level sets it), and legalise again
# In run stripe-15 a buffer of the candidate queue, resized from buf_1 to buf_2, was legalised 91 um away across the
# event and configuration band, and its nets were routed again through that band.
set reach [expr {[info exists ::env(ECO_MAX_DISPLACEMENT)] ? $::env(ECO_MAX_DISPLACEMENT) : 50}]
set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
set kept {}
set reverted 0
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] x y master
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) > $reach} {
      puts "eco: $name kept as $master, since legalising moved it [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}] um"
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr reverted
      continue
    }
  }
  lappend kept $inst
}
set changed $kept
if {$reverted} { detailed_placement }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "eco: [llength $changed] cells added or changed"
if {($hold_only || $setup_only) && ![llength $changed]} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
if {$reverted} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Strip the wires of every net on a changed cell, and route them again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
# The repair may have removed a marker net with its buffer, and the level's step may have rewired a net
foreach name [concat [dict keys $marked] $::eco_extra_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
puts "eco: [dict size $touched] nets routed again"

# Route the touched nets globally, then strip their wires
# The global router takes the old wire of a net it reroutes off its usage only while that wire exists. Wires
# stripped ahead of it stayed in its usage as blocked tracks, and new nets went round by the die's edges
# (a 1.1 mm guide along the top row in run stripe-15).
global_route -end_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_connect

# Give a touched net that the incremental global route left without guides the guides of its own cells
# In run top-22 a chain buffer that the tap balance added was legalised against its tap, the incremental global
# route wrote no guide for the net between them, and detailed routing left that net open.
set grid [$block getGCellGrid]
set step_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set step_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
set tech [[ord::get_db] getTech]
set guided 0
dict for {name net} $touched {
  if {[llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set box ""
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    if {$box eq ""} {
      set box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$inst_box xMin])}] [expr {min($y1, [$inst_box yMin])}] \
        [expr {max($x2, [$inst_box xMax])}] [expr {max($y2, [$inst_box yMax])}]]
    }
  }
  if {[llength [$net getBTerms]]} { error "eco: net $name reaches a port and has no guide" }
  lassign $box x1 y1 x2 y2
  set x1 [expr {($x1 / $step_x) * $step_x}]
  set y1 [expr {($y1 / $step_y) * $step_y}]
  set x2 [expr {(($x2 + $step_x - 1) / $step_x) * $step_x}]
  set y2 [expr {(($y2 + $step_y - 1) / $step_y) * $step_y}]
  set area [odb::new_Rect $x1 $y1 $x2 $y2]
  foreach {layer via} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal3} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $area 0
  }
  puts "eco: $name had no guide, and takes its cells' global-routing cells on Metal1 to Metal3"
  incr guided
}
puts "eco: $guided touched nets given guides of their own"

# Cut every guide longer than ten global-routing cells into pieces of ten
# From a few markers on, the router's guide-tile passes build one worker from each guide of a marked net that
# touches a marker. In run stripe-15 that was the 1.32 mm guide of net11077 across the event and configuration
# band, and one thread routed that worker for 30 minutes a pass. The pieces keep those workers local.
set cells [[$block getGCellGrid] getGridX]
set span [expr {10 * ([lindex $cells 1] - [lindex $cells 0])}]
set cut 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set horizontal [expr {[$box dx] >= [$box dy]}]
    set start [expr {$horizontal ? [$box xMin] : [$box yMin]}]
    set end [expr {$horizontal ? [$box xMax] : [$box yMax]}]
    if {$end - $start <= $span} continue
    set layer [$guide getLayer]
    set via_layer [$guide getViaLayer]
    set congested [$guide isCongested]
    odb::dbGuide_destroy $guide
    for {set low $start} {$low < $end} {set low $high} {
      set high [expr {min($low + $span, $end)}]
      if {$horizontal} {
        set piece [odb::new_Rect $low [$box yMin] $high [$box yMax]]
      } else {
        set piece [odb::new_Rect [$box xMin] $low [$box xMax] $high]
      }
      odb::dbGuide_create $net $layer $via_layer $piece $congested
    }
    incr cut
  }
}
puts "eco: $cut long guides cut"
detailed_route {*}$route_args

# Repair antennas on the new wires, in up to three rounds unless the level sets fewer
set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
set round 0
while {$round < $rounds && [repair_antennas]} {
  global_connect
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill the rows again and write the database that the flow finishes from
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
