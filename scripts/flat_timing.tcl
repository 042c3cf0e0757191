# Flat timing of one mode and corner

source [file join [file dirname [info script]] flat_design.tcl]

set out $::env(FLAT_OUT)
set check $::env(FLAT_CHECK)
set side [dict get {setup max hold min} $check]
set summary [open $out/summary.tsv w]

proc emit {args} {
  global summary
  puts $summary [join $args \t]
  flush $summary
}

proc start_name {path_end} {
  set start [get_property $path_end startpoint]
  return [expr {$start eq "NULL" ? "-" : [get_full_name $start]}]
}

proc pins_named {names} {
  set found {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "no pin $name in the flat design"
    }
    lappend found $pin
  }
  return $found
}

proc register_pins {kind pattern} {
  set found {}
  foreach pin [all_registers -$kind] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# Record the parasitics of both levels
emit parasitics top $::env(FLAT_TOP_SPEF)
emit parasitics stripe $::env(FLAT_STRIPE_SPEF)
puts "flat_timing: $::env(FLAT_MODE) mode at the $::env(FLAT_CORNER) corner on $::env(FLAT_TOP_SPEF) and\
  $::env(FLAT_STRIPE_SPEF)"

# Check the parasitics
set missing [unannotated_loaded_nets $out/unannotated.txt]
emit annotation [llength $missing] [lrange $missing 0 4]
puts "flat_timing: [llength $missing] loaded nets lack parasitics"

# List unconstrained endpoints
check_setup -unconstrained_endpoints -verbose > $out/unconstrained.txt
set stream [open $out/unconstrained.txt]
set loose [lmap line [split [read $stream] \n] {
  if {![string match "  *" $line]} continue
  string trim $line
}]
close $stream
set inside [lsearch -all -inline $loose u_stripe*]
emit unconstrained [llength $loose] [llength $inside] {*}[lrange [concat $inside $loose] 0 9]
puts "flat_timing: [llength $loose] unconstrained endpoints"

# Report the worst slack, total negative slack and worst paths
set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
emit slack $check [format %.4f [expr {$worst * 1e9}]] [format %.4f [expr {$total * 1e9}]] $failing
puts "flat_timing: $check worst slack [format %.3f [expr {$worst * 1e9}]] ns, total [format %.3f [expr {$total * 1e9}]] ns, $failing failing endpoints"
report_checks -path_delay $side -group_path_count 1 -format end > $out/groups.rpt
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $out/worst_paths.rpt
foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
  emit path [format %.4f [expr {[$path_end slack] * 1e9}]] [get_full_name [[$path_end path] pin]] \
    [start_name $path_end]
}

# Report the worst path of each hop of a long bus
# Repeaters are the buffers and delay cells of the top on that path, outside every stripe.
proc hop {bus label args} {
  global side
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    emit bus $bus $label untimed - - 0
    return
  }
  set path_end [lindex [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0]
  set repeaters 0
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin]} {
      break
    }
    if {[string match u_stripe* [get_full_name $pin]] || [get_property $pin is_port]} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^sg13g2_(buf|dly)} $cell] && [get_property $pin direction] eq "output"} {
      incr repeaters
    }
  }
  emit bus $bus $label [format %.4f [expr {[$path_end slack] * 1e9}]] \
    [start_name $path_end] [get_full_name [[$path_end path] pin]] $repeaters
}

proc bit_range {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc lane_pins {stripe lane} {
  set names [list "$stripe/lane_e_valid\[$lane\]"]
  lappend names {*}[bit_range $stripe/lane_e_word [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  lappend names {*}[bit_range $stripe/lane_e_frontier_tag [expr {2 * $lane}] [expr {2 * $lane + 1}]]
  lappend names {*}[bit_range $stripe/lane_e_frontier_row [expr {7 * $lane}] [expr {7 * $lane + 6}]]
  return [pins_named $names]
}

proc port_pins {stripe pattern} {
  set found [get_pins -quiet $stripe/$pattern]
  if {$found eq ""} {
    error "no pin $stripe/$pattern in the flat design"
  }
  return $found
}

# Event lanes, one hop for each stripe crossed, then the padding into the FIFO input register
for {set source 0} {$source < 4} {incr source} {
  for {set stripe $source} {$stripe < 4} {incr stripe} {
    hop event_lane_$source "u_stripe$stripe lane [expr {$stripe - $source}] out" \
      -through [lane_pins u_stripe$stripe [expr {$stripe - $source}]]
  }
  if {$source > 0} {
    hop event_lane_$source "lane_align into u_fifo$source" \
      -from [register_pins clock_pins "u_lane_align/g_stripe\\\[$source\\\]*"] \
      -to [register_pins data_pins u_fifo$source/input_*]
  }
}

# Configuration request and response
for {set stripe 0} {$stripe < 4} {incr stripe} {
  hop cfg_request "u_stripe$stripe in" -through [port_pins u_stripe$stripe cfg_w_req_*]
}
hop cfg_request "u_stripe3 out" -through [port_pins u_stripe3 cfg_e_req_*]
for {set stripe 3} {$stripe >= 0} {incr stripe -1} {
  hop cfg_response "u_stripe$stripe in" -through [port_pins u_stripe$stripe cfg_e_rsp_*]
}
hop cfg_response "u_stripe0 out" -through [port_pins u_stripe0 cfg_w_rsp_*]

# Halo links between neighbours
for {set stripe 0} {$stripe < 3} {incr stripe} {
  hop halo "u_stripe$stripe to u_stripe[expr {$stripe + 1}]" -through [port_pins u_stripe$stripe halo_e_out_*]
  hop halo "u_stripe[expr {$stripe + 1}] to u_stripe$stripe" -through [port_pins u_stripe[expr {$stripe + 1}] halo_w_out_*]
}

# Core reset from its synchroniser to every region
set reset_source [register_pins clock_pins u_core_reset_sync/reset_n*]
foreach stripe $stripes {
  hop core_reset "$stripe rst_n" -from $reset_source -through [port_pins $stripe rst_n]
}
foreach region {west east} {
  hop core_reset "$region release" -from $reset_source -to [register_pins data_pins u_${region}_reset_release/*]
}

# Time scan_en as a signal of the scan clock
# Case analysis holds it in both modes, so this mode lifts it and gives it a 0 ns input delay, to see how
# long the bottom-channel net takes to settle within a shift cycle.
if {$::env(FLAT_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock scan_clk 0.0 [get_ports scan_en]
  foreach stripe $stripes {
    if {$check eq "setup"} {
      hop scan_en "$stripe scan_en" -through [port_pins $stripe scan_en]
    }
    foreach pin [entry_pins $stripe scan_en] {
      emit arrival scan_en [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]
    }
  }
}

# Name the top net of every bus pin, for the layers of a routed top
set nets [open $out/bus_nets.txt w]
foreach stripe $stripes {
  foreach pin [get_pins -quiet $stripe/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}} {
      puts $nets "[get_full_name $pin]\t[get_full_name $net]"
    }
  }
}
close $nets

close $summary
puts "flat_timing: done"
