# VT ECO WITH THE SIGN-OFF'S PARASITICS
# The last ECO stage changes only cells' Vt flavours on the routed database of the second round. The flavours of a
# cell share one layout and differ in implant layers alone, so no cell moves and no wire changes, and the sign-off's
# parasitics of that database stay exact: every change is judged as the sign-off will judge it.
# In trial-11 the second round signed off with one endpoint 0.71 ps short (lane 0's u_mac.real_accumulator[91],
# captured on the leaf clock_delay_0, which the skew step had held at the skew ceiling), while the resizer's
# estimate of the nets that it touched had read the same paths 8 to 11 ps better.
# For each setup endpoint under ECO_VT_MARGIN, worst first:
# - each combinational cell on its worst path tries the faster flavours of its own master;
# - then the buffer that drives its register's clock pin tries the slower flavours of its master, which captures
#   later (useful skew), as long as the leaf drives only registers and its latest register stays skew_guard under
#   the 80 ps clk skew limit after the earliest register of clk.
# A change stays when the endpoint gains, the worst and the total negative setup slack of the block do not fall, and
# the worst hold slack of the block (both corners) stays at or above the lower of its value before the change and
# ECO_HOLD_MARGIN. Hold is repaired after setup (see HOLD).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# As in the ECO (eco_timing.tcl): with both corners loaded, hold between clk and clk_axi is wrong, and the sign-off
# times it one corner at a time.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_axi]
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk]

source $::env(FLOW_SCRIPTS)/stage_report.tcl
srp_stage_report 6_1_eco_vt_before

set vt_margin $::env(ECO_VT_MARGIN)
set vt_gain 0.1
set skew_limit 80
set skew_guard 5

proc vt_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}
proc vt_setup_wns {} {
  return [vt_ps [sta::worst_slack_cmd max]]
}
proc vt_setup_tns {} {
  return [vt_ps [sta::total_negative_slack_cmd max]]
}
proc vt_hold_wns {} {
  return [vt_ps [sta::worst_slack_cmd min]]
}

# Masters by footprint: the flavours of one cell differ only in the suffix.
proc vt_split {name} {
  if {[regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}
set vt_faster [dict create R {L SL} L {SL} SL {}]
set vt_slower [dict create SL {L R} L {R} R {}]
proc vt_flavours {master order} {
  set parts [vt_split $master]
  if {$parts eq ""} {
    return {}
  }
  lassign $parts base vt
  set found {}
  foreach other [dict get $order $vt] {
    set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_$other]
    if {$candidate ne "NULL"} {
      lappend found $candidate
    }
  }
  return $found
}

proc vt_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [get_property $path arrival]
}

# The registers of clk as the sign-off's clock report counts them (no macro, no register of clk_axi).
set axi [dict create]
foreach pin [all_registers -clock [get_clocks clk_axi] -clock_pins] {
  dict set axi [get_full_name $pin] 1
}
set clk_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[dict exists $axi [get_full_name $pin]]} continue
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  lappend clk_pins $pin
}
proc vt_earliest {} {
  global clk_pins
  sta::worst_slack_cmd max
  set earliest 1e30
  foreach pin $clk_pins {
    set earliest [expr {min($earliest, [vt_arrival $pin])}]
  }
  return $earliest
}

# Tries each master in turn on inst, keeps the best that passes, and says whether one was kept.
proc vt_try {inst masters endpoint check} {
  set original [$inst getMaster]
  set best ""
  set best_slack [get_property $endpoint slack_max]
  set wns [vt_setup_wns]
  set tns [vt_setup_tns]
  set hold_floor [expr {min([vt_hold_wns], $::env(ECO_HOLD_MARGIN))}]
  foreach master $masters {
    $inst swapMaster $master
    set slack [get_property $endpoint slack_max]
    if {$slack >= $best_slack + $::vt_gain && [vt_setup_wns] >= $wns - 1e-3 && [vt_setup_tns] >= $tns - 1e-3
        && [vt_hold_wns] >= $hold_floor - 1e-3 && [{*}$check $inst]} {
      set best $master
      set best_slack $slack
    }
    $inst swapMaster $original
  }
  if {$best eq ""} {
    return 0
  }
  $inst swapMaster $best
  puts [format "eco_vt: %s %s -> %s, %s %.2f ps" [$inst getName] [$original getName] [$best getName] \
    [get_full_name $endpoint] $best_slack]
  return 1
}

proc vt_no_check {inst} {
  return 1
}

# The clock pins of clk's registers under each leaf buffer.
set leaf_pins [dict create]
foreach pin $clk_pins {
  set net [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
  if {$net eq "NULL" || [$net getNet] eq "NULL"} continue
  foreach iterm [[$net getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend leaf_pins [[$iterm getInst] getName] $pin
    }
  }
}

# The leaf's latest register stays under the skew limit after the earliest register of clk.
proc vt_skew_check {inst} {
  global skew_limit skew_guard vt_earliest_arrival leaf_pins
  sta::worst_slack_cmd max
  set latest 0.0
  foreach pin [dict get $leaf_pins [$inst getName]] {
    set latest [expr {max($latest, [vt_arrival $pin])}]
  }
  return [expr {$latest <= $vt_earliest_arrival + $skew_limit - $skew_guard}]
}

set vt_earliest_arrival [vt_earliest]
puts [format "eco_vt: earliest clk register %.1f ps, leaves up to %.1f ps" $vt_earliest_arrival \
  [expr {$vt_earliest_arrival + $skew_limit - $skew_guard}]]

# The failing endpoints and their paths are read out first, since a swap leaves the timer's path objects behind.
set work {}
foreach path [find_timing_paths -path_delay max -slack_max $vt_margin -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
    lappend cells $inst
  }
  lappend work [list $endpoint $cells]
}
puts "eco_vt: [llength $work] endpoints under $vt_margin ps"

set data_swaps 0
set clock_swaps 0
foreach entry $work {
  lassign $entry endpoint_name cells
  set endpoint [get_pins $endpoint_name]
  if {[get_property $endpoint slack_max] >= $vt_margin} continue
  foreach inst $cells {
    if {[get_property $endpoint slack_max] >= $vt_margin} break
    incr data_swaps [vt_try $inst [vt_flavours [[$inst getMaster] getName] $vt_faster] $endpoint vt_no_check]
  }
  if {[get_property $endpoint slack_max] >= $vt_margin} continue
  # The capture leaf: the buffer that drives the register's clock pin, when it drives registers only.
  set register [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
  set clock_net [[$register findITerm CLK] getNet]
  set leaf ""
  set registers_only 1
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    } elseif {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
    }
  }
  if {$leaf eq "" || !$registers_only || ![string match BUF* [[$leaf getMaster] getName]]
      || ![dict exists $leaf_pins [$leaf getName]]} continue
  incr clock_swaps [vt_try $leaf [vt_flavours [[$leaf getMaster] getName] $vt_slower] $endpoint vt_skew_check]
}
puts "eco_vt: $data_swaps data cells to a faster flavour, $clock_swaps clock leaves to a slower one"

# HOLD
# For each hold endpoint under ECO_VT_HOLD_MARGIN, worst first, the register that launches its worst path tries the
# slower flavours of its master, and then each combinational cell on the path does. A change stays when the
# endpoint gains, the worst and the total negative hold slack of the block do not fall, the total negative setup
# slack does not fall, and the worst setup slack stays at or above the lower of its value before the change and
# ECO_VT_MARGIN. In trial-11 the second round's hold repair read every endpoint at 5.1 ps or more with its
# estimate of the new clock nets, while the sign-off's parasitics read -0.3 ps at FF at a scan input on a leaf that
# the skew step had delayed.
proc vt_try_hold {inst masters endpoint} {
  set original [$inst getMaster]
  set best ""
  set best_slack [get_property $endpoint slack_min]
  set hold_wns [vt_hold_wns]
  set hold_tns [vt_ps [sta::total_negative_slack_cmd min]]
  set setup_floor [expr {min([vt_setup_wns], $::env(ECO_VT_MARGIN))}]
  set setup_tns [vt_setup_tns]
  foreach master $masters {
    $inst swapMaster $master
    set slack [get_property $endpoint slack_min]
    if {$slack >= $best_slack + $::vt_gain && [vt_hold_wns] >= min($hold_wns, $slack) - 1e-3
        && [vt_ps [sta::total_negative_slack_cmd min]] >= $hold_tns - 1e-3
        && [vt_setup_wns] >= $setup_floor - 1e-3 && [vt_setup_tns] >= $setup_tns - 1e-3} {
      set best $master
      set best_slack $slack
    }
    $inst swapMaster $original
  }
  if {$best eq ""} {
    return 0
  }
  $inst swapMaster $best
  puts [format "eco_vt: %s %s -> %s, hold at %s %.2f ps" [$inst getName] [$original getName] [$best getName] \
    [get_full_name $endpoint] $best_slack]
  return 1
}

set hold_work {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_VT_HOLD_MARGIN) -group_path_count 1000 \
    -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set launch ""
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set launch $inst
    } elseif {$launch ne ""} {
      lappend cells $inst
    }
  }
  if {$launch ne ""} {
    set cells [concat [list $launch] $cells]
  }
  lappend hold_work [list $endpoint $cells]
}
puts "eco_vt: [llength $hold_work] hold endpoints under $::env(ECO_VT_HOLD_MARGIN) ps"
set hold_swaps 0
foreach entry $hold_work {
  lassign $entry endpoint_name cells
  set endpoint [get_pins $endpoint_name]
  foreach inst $cells {
    if {[get_property $endpoint slack_min] >= $::env(ECO_VT_HOLD_MARGIN)} break
    incr hold_swaps [vt_try_hold $inst [vt_flavours [[$inst getMaster] getName] $vt_slower] $endpoint]
  }
}
puts "eco_vt: $hold_swaps cells to a slower flavour for hold"
srp_stage_report 6_1_eco_vt_after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
