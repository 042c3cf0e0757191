# Netlist and parasitics of one level

set odb $::env(VIEWS_ODB)
set out $::env(VIEWS_OUT)
set parasitics $::env(VIEWS_PARASITICS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the corner's views and the database
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
puts "level_views: [$block getName] from $odb"

# Flatten a hierarchical database
# Only flat nets carry wires and DEF holds those alone, so the block goes out and back in through DEF.
if {[[ord::get_db] hasHierarchy]} {
  write_def $out/flat.def
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
  [ord::get_db] setHierarchy 0
  read_def $out/flat.def
  set block [ord::get_db_block]
}

# Unescape slashes in names
# The tree builder writes some names under a kept module as a\/b, and the netlist and SPEF must agree on one form.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# Write the netlist without fill and other cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/netlist.v
puts "level_views: wrote $out/netlist.v"

# Count routed nets
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "level_views: $routed nets carry routed wires"

# List the routing layers of every routed net
set layers_file [open $out/net_layers.tsv w]
set decoder [odb::dbWireDecoder]
set on_layer [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set layers {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $on_layer} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  puts $layers_file "[$net getName]\t[join [lsort [dict keys $layers]] ,]"
}
close $layers_file

# Estimate from the placement where asked
# A routed level is timed on sign-off's extraction of each corner instead, which the caller reads.
if {$parasitics eq "auto"} {
  if {$routed} {
    puts "level_views: error: $odb is routed, so give sign-off's extraction of each corner as files"
    exit 1
  }
  set parasitics estimate
}
if {$parasitics eq "estimate"} {
  source $platform/setRC.tcl
  if {$::env(VIEWS_CLOCK_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(VIEWS_CLOCK_LAYER)
    puts "level_views: clock wires estimated on $::env(VIEWS_CLOCK_LAYER)"
  }
  estimate_parasitics -placement -spef_file $out/parasitics.spef
  puts "level_views: placement estimates written to $out/parasitics.spef"
} elseif {$parasitics ne "none"} {
  puts "level_views: error: unknown parasitics $parasitics, not auto, estimate or none"
  exit 1
}
puts "level_views: done"
