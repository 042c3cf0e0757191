# Clock leaf balancing

# Leaf buffers: clock buffers of the given clock whose loads are all registers or SRAMs
# Buffers whose names match one of the skip patterns, such as a top's taps, are left out, and so is any buffer that
# drives a hardened partition.
proc clock_leaf_buffers {clock skip} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match clkload* [[$iterm getInst] getName]]} continue
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [$master getName]]
          || ([$master isBlock] && ![string match RM_IHPSG13_* [$master getName]])} {
        set leaf 0
        break
      }
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {!$leaf || $driver eq "" || ![llength $loads]} continue
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern [$driver getName]]} { set skipped 1 }
    }
    if {$skipped} continue
    set clocks [lmap object [get_property [get_pins [lindex $loads 0]] clocks] { get_name $object }]
    if {$clock ni $clocks} continue
    lappend leaves [list $driver $loads [clock_leaf_group $driver $skip]]
  }
  return $leaves
}

# The first buffer upstream of a leaf whose name matches a skip pattern, such as the top's region tap, or nothing
proc clock_leaf_group {inst skip} {
  if {![llength $skip]} { return "" }
  for {set step 0} {$step < 100} {incr step} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    foreach pattern $skip {
      if {[string match $pattern [$driver getName]]} { return [$driver getName] }
    }
    set inst $driver
  }
  return ""
}

# Mean late arrival over a list of pins
proc clock_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# Worst rising slew of a leaf, at its output and at each of its loads
# On a routed leaf net the far loads see the wire's own slope, so the output pin alone can read under the limit
# while a clock pin is over it (run stripe-25: 4 pins at 157 ps at the typical corner behind one sg13g2_buf_2).
proc clock_leaf_slew {name loads} {
  set worst [get_property [get_pins $name/X] slew_max_rise]
  foreach pin $loads {
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max_rise])}]
  }
  return $worst
}

# Least setup slack of the paths that a leaf's registers launch, over every output pin of its loads
# Pins with no timed path (an unread output) are left out; a leaf with none reads a large number.
proc clock_leaf_launch_slack {loads} {
  set worst 1e9
  foreach pin $loads {
    foreach output [get_pins -of_objects [get_cells -of_objects [get_pins $pin]] -filter "direction==output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Least setup slack of the paths that a leaf's registers capture, over every data input of its loads
proc clock_leaf_capture_slack {loads} {
  set worst 1e9
  foreach pin $loads {
    set clock_pin [get_full_name [get_pins $pin]]
    foreach input [get_pins -of_objects [get_cells -of_objects [get_pins $pin]] -filter "direction==input"] {
      if {[get_full_name $input] eq $clock_pin} continue
      set slack [get_property $input slack_max]
      if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Put a buffer in front of a clock cell's input, beside the cell
proc insert_clock_delay {inst master} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set upstream [$input getNet]
  set name "[$inst getName]_delay"
  set suffix 0
  while {[$block findInst "${name}$suffix"] ne "NULL"} { incr suffix }
  set name "${name}$suffix"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm X] connect $net
  return $buffer
}

# The delay buffer that insert_clock_delay put in front of a cell, or nothing
proc clock_delay_in_front {inst} {
  set net [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {_delay[0-9]+$} [$driver getName]] || [llength [$net getITerms]] != 2} {
    return ""
  }
  return $driver
}

# Take out the delay buffer that insert_clock_delay put in front of a cell, if there is one
proc remove_clock_delay {inst} {
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver [clock_delay_in_front $inst]
  if {$driver eq ""} { return 0 }
  set upstream [[$driver findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return 1
}

# Bring each leaf's registers to a common arrival by sizing the leaf, or by a buffer in front of it
# The tree builder balances its branches from its own wire estimate, and wires round the SRAMs and the gated
# branches of different depth leave groups of registers early or late by 0.1 to 0.3 ns. The target is the given
# quantile of the registers' arrivals before the first round. A leaf whose registers arrive early is made one size
# smaller, which also saves power, down to the size at which its output slew would pass the limit; a leaf still
# early by more than a delay step gets a buffer in front. A late leaf is made one size larger.
# On a routed database with extracted parasitics, set ::clock_balance_routed: the wires are then not estimated, and
# no buffer put in front is taken back, since its net would keep no parasitics until it is routed again. A new
# buffer stands beside its leaf, and its short net is timed without wire until then.
# The slew limit holds at the leaf's output and at each of its loads. With ::clock_balance_setup_guard set, a leaf
# is made later only while the paths that its registers launch keep that much setup slack after one more step of
# delay: in run stripe-25 the balance delayed the leaf of an output port's register by 0.55 ns, which left the port
# at +0.032 ns, and in run top-28 a leaf of u_lane_align by 0.31 ns, which left its path into u_fifo2 at +0.051 ns.
# The slacks are read once a round, before its changes, and each step taken lowers the leaf's figure by the step.
# With ::clock_balance_capture_aware set, the guard also reads the paths that the leaf's registers capture, which a
# later clock helps, and holds the leaf only where its launched paths would be the worse of the two after the step.
# For a second pass on a routed tree that was balanced before, set ::clock_balance_take_back to take back the buffer
# in front of a late leaf all the same (its upstream net is then routed again, through ::eco_extra_nets), and
# ::clock_balance_parents to 0 to leave the branch buffers as they are, since a branch buffer also drives leaves that
# are on time.
proc balance_clock_leaves {quantile tolerance max_slew delay_master iterations {clock core_clk} {skip {}}} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set routed [expr {[info exists ::clock_balance_routed] && $::clock_balance_routed}]
  set take_back [expr {[info exists ::clock_balance_take_back] && $::clock_balance_take_back}]
  set parents_too [expr {![info exists ::clock_balance_parents] || $::clock_balance_parents}]
  if {!$routed} { estimate_parasitics -placement }
  # One target for each group of leaves, a top's region behind its tap
  set groups [dict create]
  foreach leaf [clock_leaf_buffers $clock $skip] {
    foreach pin [lindex $leaf 1] { dict lappend groups [lindex $leaf 2] [get_property [get_pins $pin] arrival_max_rise] }
  }
  set targets [dict create]
  dict for {group arrivals} $groups {
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {int($quantile * ([llength $arrivals] - 1))}]]
    dict set targets $group $target
    puts [format "balance_clock_leaves: %s%d leaf registers from %.3f to %.3f ns, target %.3f ns" \
      [expr {$group eq "" ? "" : "$group, "}] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target]
  }

  # A leaf that has been made faster is never made slower again, so that no leaf swings from round to round
  set moved [dict create]
  for {set round 1} {$round <= $iterations} {incr round} {
    set smaller 0
    set larger 0
    set delayed 0
    set removed 0
    set early 0.0
    set late 0.0
    set stuck {}
    set leaves [clock_leaf_buffers $clock $skip]
    set guard [expr {[info exists ::clock_balance_setup_guard] ? $::clock_balance_setup_guard : ""}]
    set step 0.1
    set launch [dict create]
    set capture [dict create]
    set capture_aware [expr {[info exists ::clock_balance_capture_aware] && $::clock_balance_capture_aware}]
    if {$guard ne ""} {
      foreach leaf $leaves {
        dict set launch [[lindex $leaf 0] getName] [clock_leaf_launch_slack [lindex $leaf 1]]
        if {$capture_aware} { dict set capture [[lindex $leaf 0] getName] [clock_leaf_capture_slack [lindex $leaf 1]] }
      }
    }
    set guarded 0
    foreach leaf $leaves {
      lassign $leaf inst loads group
      if {![dict exists $targets $group]} continue
      set target [dict get $targets $group]
      set mean [clock_mean_arrival $loads]
      set early [expr {min($early, $mean - $target)}]
      set late [expr {max($late, $mean - $target)}]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set index [lsearch $sizes $master]
      if {$index < 0} continue

      # Larger first where the slew is over the limit, whatever the arrival
      if {[clock_leaf_slew $name $loads] > $max_slew && $index < [llength $sizes] - 1} {
        replace_cell $name [lindex $sizes [expr {$index + 1}]]
        incr larger
        continue
      }

      set way [expr {[dict exists $moved $name] ? [dict get $moved $name] : 0}]
      if {$mean < $target - $tolerance && $way >= 0} {
        # No later where the registers' launched paths would fall under the guard
        if {$guard ne "" && [dict get $launch $name] - $step < $guard
            && (!$capture_aware || [dict get $launch $name] - $step < [dict get $capture $name])} {
          incr guarded
          continue
        }
        dict set moved $name 1
        # Smaller first, then a buffer in front
        if {$index > 0} {
          replace_cell $name [lindex $sizes [expr {$index - 1}]]
          if {[clock_leaf_slew $name $loads] <= $max_slew} {
            incr smaller
            if {$guard ne ""} { clock_balance_step_taken launch capture $name $step $capture_aware }
            continue
          }
          replace_cell $name $master
        }
        if {$mean < $target - 2 * $tolerance} {
          insert_clock_delay $inst $delay_master
          incr delayed
          if {$guard ne ""} { clock_balance_step_taken launch capture $name $step $capture_aware }
        }
      } elseif {$mean > $target + $tolerance} {
        dict set moved $name -1
        # Take back a buffer put in front in an earlier round, else one size larger
        set front [clock_delay_in_front $inst]
        set upstream [expr {$front ne "" ? [[[$front findITerm A] getNet] getName] : ""}]
        if {(!$routed || $take_back) && $front ne "" && [remove_clock_delay $inst]} {
          incr removed
          if {$routed} { lappend ::eco_extra_nets $upstream }
        } elseif {$index < [llength $sizes] - 2} {
          replace_cell $name [lindex $sizes [expr {$index + 1}]]
          incr larger
        } elseif {$front ne "" && [lsearch $sizes [[$front getMaster] getName]] < [llength $sizes] - 2} {
          replace_cell [$front getName] [lindex $sizes [expr {[lsearch $sizes [[$front getMaster] getName]] + 1}]]
          incr larger
        } elseif {$index < [llength $sizes] - 1} {
          replace_cell $name [lindex $sizes [expr {$index + 1}]]
          incr larger
        } else {
          lappend stuck [expr {$front ne "" ? $front : $inst}]
        }
      }
    }

    # Make the branch buffer in front of each late leaf that is already at its largest one size larger, once a round
    # Such leaves sit behind a slow branch, such as the detour round an SRAM's end, and only the branch can catch up.
    set parents [dict create]
    if {!$parents_too} { set stuck {} }
    foreach cell $stuck {
      set driver ""
      foreach iterm [[[$cell findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [dict exists $parents [$driver getName]]} continue
      set skipped 0
      foreach pattern $skip {
        if {[string match $pattern [$driver getName]]} { set skipped 1 }
      }
      set position [lsearch $sizes [[$driver getMaster] getName]]
      if {$skipped || $position < 0 || $position >= [llength $sizes] - 1} continue
      replace_cell [$driver getName] [lindex $sizes [expr {$position + 1}]]
      dict set parents [$driver getName] 1
      incr larger
    }
    if {!$routed} { estimate_parasitics -placement }
    puts [format "balance_clock_leaves: round %d, leaves from %+.3f to %+.3f ns of the target, %d smaller, %d larger, %d delayed, %d delays taken back, %d held by the setup guard" \
      $round $early $late $smaller $larger $delayed $removed $guarded]
    if {!$smaller && !$larger && !$delayed && !$removed} break
  }
}

# Note one step of delay taken at a leaf in the guard's figures of the round
proc clock_balance_step_taken {launch_name capture_name name step capture_aware} {
  upvar 1 $launch_name launch $capture_name capture
  dict set launch $name [expr {[dict get $launch $name] - $step}]
  if {$capture_aware} { dict set capture $name [expr {[dict get $capture $name] + $step}] }
}

# Make each leaf whose slew at its output or at a load is over the limit one size larger, until none is
# For a second ECO pass on a routed, balanced tree: the first pass's new and resized leaves are routed by then, and
# their extracted wires can take a leaf over the limit that it met on the estimate.
proc upsize_slow_clock_leaves {max_slew {clock core_clk} {skip {}} {rounds 4}} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set larger 0
    set worst 0.0
    foreach leaf [clock_leaf_buffers $clock $skip] {
      lassign $leaf inst loads group
      set name [$inst getName]
      set slew [clock_leaf_slew $name $loads]
      set worst [expr {max($worst, $slew)}]
      set index [lsearch $sizes [[$inst getMaster] getName]]
      if {$slew > $max_slew && $index >= 0 && $index < [llength $sizes] - 1} {
        replace_cell $name [lindex $sizes [expr {$index + 1}]]
        incr larger
      }
    }
    puts [format "upsize_slow_clock_leaves: round %d, worst leaf slew %.3f ns (limit %.3f), %d leaves made larger" \
      $round $worst $max_slew $larger]
    incr total $larger
    if {!$larger} break
  }
  return $total
}
