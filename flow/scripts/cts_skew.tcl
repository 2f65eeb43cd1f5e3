# EARLY CLOCK FOR THE ACCUMULATE-MODE REGISTERS
# Each lane's accumulate_mode register drives the select lines of the multiply-accumulate's base mux for all bits of
# both 100-bit accumulators, and the path through the mux and the adder was the worst at every stage of trial-7
# (sign-off -73.3 ps at SS), with the launch register's clock 47 ps after the capturing register's. These registers
# get a buffer of their own fed from the net two levels above their leaf, as the macros do (cts_macros.tcl), so that
# their clock arrives about one buffer ahead of the registers they drive. Their own inputs come from the pipeline
# record through a short decode, whose setup has the time to spare; hold at their inputs only gains.
set block [ord::get_db_block]
set skew_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
if {$skew_master eq "NULL"} {
  error "cts_skew: no master BUFx4_ASAP7_75t_SL"
}

set index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  # Bus bits stand escaped in the database (accumulate_mode\[0\]).
  if {![regexp {u_lane[./]accumulate_mode\\?\[[0-9]+\\?\]} $name]} continue
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [srp_driver_inst [$clock_pin getNet]]
  if {$leaf eq "" || ![string match clkbuf* [$leaf getName]]} {
    error "cts_skew: $name is not clocked by a tree buffer"
  }
  set parent [srp_driver_inst [[$leaf findITerm A] getNet]]
  if {$parent eq "" || ![string match clkbuf* [$parent getName]]} {
    error "cts_skew: the leaf [$leaf getName] of $name has no tree buffer above it"
  }
  set upper_net [[$parent findITerm A] getNet]
  lassign [$inst getLocation] x y
  set buffer [odb::dbInst_create $block $skew_master clock_skew_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_skew_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upper_net
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  puts "cts_skew: $name on clock_skew_net_$index from [$upper_net getName], above [$leaf getName]"
  incr index
}
if {$index == 0} {
  error "cts_skew: no accumulate_mode register found"
}
global_connect
