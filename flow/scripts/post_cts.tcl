set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRUNK END
# The last trunk buffer stands beside the tree's root buffer and drives only that, so it is taken out and the net
# before it becomes the tree's root net.
set trunk_end [$block findInst $::srp_trunk_end]
set end_net [[$trunk_end findITerm Y] getNet]
set root_net [[$trunk_end findITerm A] getNet]
set root_buffer ""
foreach iterm [$end_net getITerms] {
  if {[$iterm isInputSignal]} {
    if {$root_buffer ne ""} {
      error "post_cts: $::srp_trunk_end drives more than the tree's root buffer"
    }
    set root_buffer [$iterm getInst]
  }
}
[$root_buffer findITerm A] disconnect
odb::dbInst_destroy $trunk_end
odb::dbNet_destroy $end_net
[$root_buffer findITerm A] connect $root_net
set ::srp_tree_root [$root_net getName]
puts "post_cts: $::srp_trunk_end removed, [$root_buffer getName] on [$root_net getName]"

# DIVIDER FEED
# The ICG stands at the southeast corner, far from the root, and needs clk well before the tree's nets there
# deliver it. Two buffers from the root carry it there, and cts_divider.tcl may still move the gate to a
# better tap.
set gate_name [lindex $::srp_gate_clock_pins 0 0]
set gate [$block findInst $gate_name]
lassign [$root_buffer getLocation] root_x root_y
lassign [$gate getLocation] gate_x gate_y
set feed_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set driver_net $root_net
for {set stage 0} {$stage < 2} {incr stage} {
  set fraction [expr {$stage / 2.0}]
  set buffer [odb::dbInst_create $block $feed_master clock_trunk_divider_$stage]
  $buffer setLocation [expr {int($root_x + $fraction * ($gate_x - $root_x))}] \
    [expr {int($root_y + $fraction * ($gate_y - $root_y))}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_trunk_divider_net_$stage]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  set driver_net $net
}
[$gate findITerm CLK] connect $driver_net
puts "post_cts: $gate_name on [$driver_net getName]"

source $::env(FLOW_SCRIPTS)/cts_leaves.tcl
source $::env(FLOW_SCRIPTS)/cts_macros.tcl
source $::env(FLOW_SCRIPTS)/cts_skew.tcl
detailed_placement
check_placement
