# USEFUL SKEW AT EARLY LEAVES
# In trial-9 the worst path (lane 0's real_product_q[2] to real_accumulator[97]) was captured 54 ps before it was
# launched, on a leaf at the earliest arrival of the tree, and sizing stalled 9 to 14 ps short on such paths. A
# leaf whose registers capture a failing path, while the paths that they launch and their hold have room for one
# more buffer, gets a buffer of the leaf driver's master between the driver and its loads. Only leaves that stay
# at least skew_guard below the latest register arrival are delayed, so the insertion delay and the skew do not
# grow. Arrivals and slacks are the session's (both corners); the repairs that follow see the new clock.
#
# The first round runs on the base database, whose new and changed nets the session times with the global-routing
# estimate. In trial-10 it delayed the leaf clock_split_1, split in the same session and read there at 290.7 ps;
# with its delay buffer its registers read 334.7 ps at sign-off, 82.2 ps after the earliest register (limit 80).
# A later round (ECO_ROUND above 1) runs on the routed result of the one before, with the sign-off's parasitics of
# it, so that every clock net that it has not changed is timed as the sign-off times it. There:
# - a delay buffer of an earlier round whose registers arrive later than skew_guard under the skew limit after the
#   earliest register of clk is taken out again, its loads back on its driver's net;
# - a leaf is delayed while its arrival stays skew_guard under that limit, also above the latest register (the first
#   round's rule kept clkbuf_leaf_112, the capture of trial-10's worst endpoint, 1.1 ps above its bar in trial-11's
#   first attempt), and once its buffer is in, a leaf that then reads over the limit less skew_recheck loses the
#   buffer again;
# - a leaf split in the same session is left alone, since its arrival comes from the estimate.
set skew_stage 15
set skew_guard 5
set skew_launch_room 5
set skew_round $::env(ECO_ROUND)
# The sign-off's clock report limits clk skew to 80 ps at SS (flow/scripts/clock_report.tcl).
set skew_limit 80
set skew_recheck 2

proc skew_pin {inst name} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc skew_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || $slack > 1e29} {
    return 1e30
  }
  return $slack
}

proc skew_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  return [get_property $path arrival]
}

proc skew_clk_pins {} {
  set axi [dict create]
  foreach pin [all_registers -clock [get_clocks clk_axi] -clock_pins] {
    dict set axi [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[dict exists $axi [get_full_name $pin]]} continue
    if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] eq "NULL"} continue
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

# The earliest and latest register of clk, as the sign-off's clock report counts them (macros and the registers of
# clk_axi left out).
proc skew_span {} {
  set earliest 1e30
  set latest 0.0
  foreach pin [skew_clk_pins] {
    set arrival [skew_arrival $pin]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}

# The latest register arrival under each clock driver.
proc skew_by_driver {pins} {
  set arrivals [dict create]
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [skew_driver [$clock getNet]]
    if {$driver eq ""} continue
    set arrival [skew_arrival $pin]
    set key [$driver getName]
    if {![dict exists $arrivals $key] || [dict get $arrivals $key] < $arrival} {
      dict set arrivals $key $arrival
    }
  }
  return $arrivals
}

# Takes a delay buffer out: its loads go back to its driver's net.
proc skew_remove {buffer} {
  global block
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set skew_ceiling 1e30
if {$skew_round > 1} {
  lassign [skew_span] earliest latest
  set skew_ceiling [expr {$earliest + $skew_limit - $skew_guard}]
  puts [format "eco_skew: clk registers from %.1f to %.1f ps, ceiling %.1f ps" $earliest $latest $skew_ceiling]
  set removed 0
  dict for {name arrival} [skew_by_driver [skew_clk_pins]] {
    if {![string match *clock_delay_* $name] || $arrival <= $skew_ceiling} continue
    puts [format "eco_skew: %s registers at %.1f ps, over the ceiling, removed" $name $arrival]
    skew_remove [$block findInst $name]
    incr removed
  }
  puts "eco_skew: $removed delay buffers of earlier rounds removed"
}

set leaves [dict create]
set latest 0.0
foreach clock_pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $clock_pin]
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set arrival [skew_arrival $clock_pin]
  set latest [expr {max($latest, $arrival)}]
  set data [skew_pin $cell D]
  if {$data eq ""} continue
  set driver [skew_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq ""} continue
  set key [$driver getName]
  set capture [skew_slack $data max]
  set hold [skew_slack $data min]
  set clock_pins [list $clock_pin]
  if {[dict exists $leaves $key]} {
    lassign [dict get $leaves $key] old_capture old_hold old_arrival old_pins
    set capture [expr {min($capture, $old_capture)}]
    set hold [expr {min($hold, $old_hold)}]
    set arrival [expr {max($arrival, $old_arrival)}]
    set clock_pins [concat $old_pins $clock_pins]
  }
  dict set leaves $key [list $capture $hold $arrival $clock_pins]
}

# The paths that a leaf launches lose the added delay only where another leaf captures them.
proc skew_launch {name clock_pins limit} {
  set launch 1e30
  foreach path [find_timing_paths -from $clock_pins -path_delay max -slack_max $limit -group_path_count 1000 \
      -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[string first / [get_full_name $endpoint]] >= 0} {
      set end_inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
      set end_clock [$end_inst findITerm CLK]
      if {$end_clock ne "NULL" && [$end_clock getNet] ne "NULL"} {
        set end_driver [skew_driver [$end_clock getNet]]
        if {$end_driver ne "" && [$end_driver getName] eq $name} continue
      }
    }
    set launch [expr {min($launch, [get_property $path slack])}]
  }
  return $launch
}

set skew_index 0
dict for {name figures} $leaves {
  lassign $figures capture hold arrival clock_pins
  if {$capture >= 0} continue
  set launch [skew_launch $name $clock_pins 100]
  set room [expr {$launch - $skew_stage >= max($capture + $skew_stage, $skew_launch_room)}]
  if {$skew_round == 1} {
    set early [expr {$arrival + $skew_stage <= $latest - $skew_guard}]
  } else {
    set early [expr {$arrival + $skew_stage <= $skew_ceiling}]
  }
  set held [expr {$hold - $skew_stage >= $::env(ECO_HOLD_MARGIN)}]
  # A leaf that also clocks a macro or a clock gate would delay clocks whose paths were not read here.
  set driver [$block findInst $name]
  set original [expr {$skew_round == 1 || [dict exists $original_cells $name]}]
  set leaf_net [[$driver findITerm Y] getNet]
  set registers_only 1
  foreach iterm [$leaf_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getInst] ne $driver && ([$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]])} {
      set registers_only 0
    }
  }
  set verdict [expr {$room && $early && $held && $registers_only && $original ? "delayed" : "kept"}]
  set launch_text [expr {$launch < 1e29 ? [format %.1f $launch] : "none"}]
  puts [format "eco_skew: %s capture %.1f launch %s hold %.1f arrival %.1f (latest %.1f) %s" \
    $name $capture $launch_text $hold $arrival $latest $verdict]
  if {$verdict ne "delayed"} continue

  set buffer [odb::dbInst_create $block [$driver getMaster] ${eco_tag}clock_delay_$skew_index]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${eco_tag}clock_delay_net_$skew_index]
  $net setSigType CLOCK
  set rule [$leaf_net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  set loads {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lappend loads $iterm
    }
  }
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  if {$skew_round > 1} {
    # The edit leaves the arrivals stale until a slack query updates the timer.
    sta::worst_slack_cmd max
    set after 0.0
    foreach pin $clock_pins {
      set after [expr {max($after, [skew_arrival $pin])}]
    }
    if {$after > $skew_ceiling + $skew_guard - $skew_recheck} {
      puts [format "eco_skew: %s reads %.1f ps with its buffer, over the limit less %d ps, buffer removed" \
        $name $after $skew_recheck]
      skew_remove $buffer
      continue
    }
    puts [format "eco_skew: %s reads %.1f ps with its buffer" $name $after]
  }
  incr skew_index
}
global_connect
puts "eco_skew: [dict size $leaves] leaves, $skew_index delayed by one [format %.0f $skew_stage] ps stage"
