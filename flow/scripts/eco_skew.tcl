# USEFUL SKEW AT EARLY LEAVES
# In trial-9 the worst path (lane 0's real_product_q[2] to real_accumulator[97]) was captured 54 ps before it was
# launched, on a leaf at the earliest arrival of the tree, and sizing stalled 9 to 14 ps short on such paths. A
# leaf whose registers capture a failing path, while the paths that they launch and their hold have room for one
# more buffer, gets a buffer of the leaf driver's master between the driver and its loads. Only leaves that stay
# at or below the latest register arrival are delayed, so the insertion delay and the skew do not grow by more than
# the stage's error. In trial-10 a margin of 5 ps below the latest kept 16 of the 23 failing leaves, among them
# clkbuf_leaf_112, whose real_accumulator[81] was then the worst endpoint at sign-off (-13.4 ps); clk skew had
# 7.6 ps of room to its limit. Arrivals and slacks are the session's (both corners); the repairs that follow see
# the new clock.
set skew_stage 15
set skew_launch_room 5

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
  set early [expr {$arrival + $skew_stage <= $latest}]
  set held [expr {$hold - $skew_stage >= $::env(ECO_HOLD_MARGIN)}]
  # A leaf that also clocks a macro or a clock gate would delay clocks whose paths were not read here. A leaf
  # split in this session is left alone, since its arrival here is not the sign-off's: in trial-10 clock_split_1
  # read 290.7 ps here, and with its delay buffer its registers read 334.7 ps at sign-off, the latest of the block
  # (clk skew 82.2 ps against 80).
  set driver [$block findInst $name]
  set original [dict exists $original_cells $name]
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

  set buffer [odb::dbInst_create $block [$driver getMaster] clock_delay_$skew_index]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_delay_net_$skew_index]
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
  incr skew_index
}
global_connect
puts "eco_skew: [dict size $leaves] leaves, $skew_index delayed by one [format %.0f $skew_stage] ps stage"
