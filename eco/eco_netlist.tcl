# Functional ECO: netlist change on the released top

if {![info exists ::eco_session]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design eco_0_start.odb eco_0_start.sdc
}
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]

# Name the released cells, fillers aside
set channel [open $::env(RESULTS_DIR)/eco_released_cells.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { puts $channel [$inst getName] }
}
close $channel
set channel [open $::env(RESULTS_DIR)/eco_released_nets.txt w]
foreach net [$block getNets] { puts $channel [$net getName] }
close $channel

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "eco: instance $name is not in the database" }
  return $inst
}

proc eco_name {name} {
  regsub -all {[^A-Za-z0-9_]} $name _ name
  return "eco12_$name"
}

# Find the database net behind a cut point or a released driver pin
# An input port is read behind its input buffer, so that the port keeps its one buffer.
proc eco_source_net {label} {
  set block [ord::get_db_block]
  if {[string match port:* $label]} {
    set bterm [$block findBTerm [string range $label 5 end]]
    if {$bterm eq "NULL"} { error "eco: port [string range $label 5 end] is not in the database" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} { set net [[$buffer findITerm X] getNet] }
    }
    return $net
  }
  set split [string last / $label]
  set inst [eco_inst [string range $label 0 [expr {$split - 1}]]]
  set pin [string range $label [expr {$split + 1}] end]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: pin $pin of [$inst getName] is not in the database" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [eco_name $label]_net]
    $iterm connect $net
  }
  return $net
}

# Take out the filler cells, noting each one's name, cell and place for the routing step
set channel [open $::env(RESULTS_DIR)/eco_fillers.txt w]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  puts $channel "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  odb::dbInst_destroy $inst
  incr fillers
}
close $channel
puts "eco: $fillers filler cells taken out (eco_fillers.txt)"

# Let the incremental global route follow the database from here on, where the steps share a session
# It then counts the released wires as used and routes every net that the ECO changes.
if {[info exists ::eco_session]} {
  source $::env(FASTROUTE_TCL)
  source flow/scripts/global_route_layers.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
  global_route -start_incremental
}

# Create the cone's nets and cells
set ::eco_nets [dict create]
set ::eco_ties 0
proc eco_net {reference} {
  set block [ord::get_db_block]
  if {[dict exists $::eco_nets $reference]} { return [dict get $::eco_nets $reference] }
  if {[string match net:* $reference]} {
    set net [odb::dbNet_create $block "eco12_net_[string range $reference 4 end]"]
  } elseif {$reference in {tie0 tie1}} {
    set master [expr {$reference eq "tie1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$reference eq "tie1" ? "L_HI" : "L_LO"}]
    set net [odb::dbNet_create $block "eco12_${reference}_net"]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco12_$reference"]
    [$tie findITerm $pin] connect $net
    incr ::eco_ties
  } else {
    set net [eco_source_net $reference]
  }
  dict set ::eco_nets $reference $net
  return $net
}

set added 0
foreach cell $eco_cone_cells {
  lassign $cell name master pins
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} { error "eco: no cell $master for $name" }
  set inst [odb::dbInst_create $block $library_cell [eco_name $name]]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
    $iterm connect [eco_net $reference]
  }
  incr added
}
puts "eco: $added cone cells and $::eco_ties tie cells added, [dict size $::eco_nets] nets read or made"

# Hang each changed register pin on its new cone
set released_drivers {}
set ::eco_touched [dict create]
foreach entry $eco_changed_pins {
  lassign $entry label reference
  if {[string match port:* $label]} { error "eco: output port $label changed, which this script does not rewire" }
  set split [string last / $label]
  set inst [eco_inst [string range $label 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $label [expr {$split + 1}] end]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
    foreach driver [$old getITerms] {
      if {[$driver isOutputSignal]} { lappend released_drivers [[$driver getInst] getName] }
    }
    $iterm disconnect
  }
  $iterm connect [eco_net $reference]
}
puts "eco: [llength $eco_changed_pins] register pins moved to their new cones"

# Take out the logic that drives nothing now, back from the moved pins
# The work list holds names, since a handle of a cell taken out must not be used again.
set removed {}
set freed {}
set pending $released_drivers
while {[llength $pending]} {
  set inst [$block findInst [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [string match eco_* [$inst getName]] || [$master isSequential]} continue
  set used 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
    } else {
      lappend inputs $net
      dict set ::eco_touched [$net getName] 1
    }
  }
  if {$used} continue
  set box [$inst getBBox]
  lappend removed [$inst getName]
  lappend freed [list [$box xMin] [$box xMax] [$box yMin]]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs { odb::dbNet_destroy $net }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend pending [[$iterm getInst] getName] }
    }
  }
}
set channel [open $::env(RESULTS_DIR)/eco_removed.txt w]
foreach name [lsort $removed] { puts $channel $name }
close $channel
set channel [open $::env(RESULTS_DIR)/eco_freed.txt w]
foreach span $freed { puts $channel $span }
close $channel
puts "eco: [llength $removed] cells left without loads taken out (eco_removed.txt, their rows in eco_freed.txt)"

# List the released nets that lost a pin, whose wires the routing step replaces
set channel [open $::env(RESULTS_DIR)/eco_touched_nets.txt w]
foreach name [lsort [dict keys $::eco_touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $channel $name }
}
close $channel

orfs_write_db $::env(RESULTS_DIR)/eco_1_netlist.odb
