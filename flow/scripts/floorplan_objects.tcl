# Pins and scan flops

# Place the pins from the plan
source $::env(OBJECTS_DIR)/plan/pins.tcl

# Swap the flops for scan flops, leaving out the reset synchronisers and release flops
# Instances marked dont_touch are skipped by scan_replace, so the mark is set only for the swap.
set excluded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      lappend excluded $inst
      break
    }
  }
}
foreach inst $excluded { $inst setDoNotTouch 1 }
scan_replace
foreach inst $excluded { $inst setDoNotTouch 0 }
puts "Scan replace kept [llength $excluded] reset flops out of the chains"
