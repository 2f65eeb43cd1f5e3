# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the registers. Their clock pins are
# taken off the clock net here and each macro gets its own buffer one level above the register leaves after the tree
# is built (cts_macros.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

set ::srp_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend pins [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
  if {[llength $pins] == 0} {
    error "macro [$inst getName] has no clock pin on the clk net"
  }
  lappend ::srp_macro_clock_pins [list [$inst getName] $pins]
}
puts "cts_prepare: [llength $::srp_macro_clock_pins] macros taken off the clock net"

# DIVIDER GATE
# The tree builder treats the divider's ICG as a macro sink and splits the clock net into a register tree and a
# one-sink tree, which costs the registers a root buffer. The gate is taken off here and gets its own feed from the
# tree's root after the tree is built (post_cts.tcl).
set ::srp_gate_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend ::srp_gate_clock_pins [list [[$iterm getInst] getName] CLK]
    $iterm disconnect
  }
}
if {[llength $::srp_gate_clock_pins] != 1} {
  error "expected one clock gate on the clk net, found [llength $::srp_gate_clock_pins]"
}

# TRUNK
# A chain of buffers carries clk from the southwest pin to the middle of the band between the macro rows, where the
# tree starts. The buffers stand at equal steps on a straight line from the pin to that point. The tree builder
# moves the driver of its root net onto its own root buffer, so the last trunk buffer is placed there from the
# start and removed once the tree is built (post_cts.tcl). Two buffers then carry the trunk.
set trunk_cell BUFx16f_ASAP7_75t_SL
set trunk_stages 3
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {[$core xMin] + 4 * $dbu}]
set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set end_x [expr {([$core xMin] + [$core xMax]) / 2}]
set end_y [expr {([$core yMin] + [$core yMax]) / 2}]

set trunk_master [[ord::get_db] findMaster $trunk_cell]
set sinks [$clock_net getITerms]
# The rule triples the width: the deck forbids M5 to M7 widths that are an even multiple of the minimum (M5.W.3,
# M6.W.3, M7.W.3), which the doubled width of trial-7 broke at the trunk (two M5.W.3 markers).
create_ndr -name clock_trunk -width {M5 *3 M6 *3 M7 *3} -spacing {M5 *2 M6 *2 M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]

set driver_net $clock_net
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set fraction [expr {double($stage) / ($trunk_stages - 1)}]
  set x [expr {int($start_x + $fraction * ($end_x - $start_x))}]
  set y [expr {int($start_y + $fraction * ($end_y - $start_y))}]
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_trunk_net_$stage]
  $net setSigType CLOCK
  $net setNonDefaultRule $trunk_rule
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  set driver_net $net
}
$clock_net setNonDefaultRule $trunk_rule
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $driver_net
}
set ::srp_tree_root [$driver_net getName]
set ::srp_trunk_end clock_trunk_[expr {$trunk_stages - 1}]
global_connect
puts "cts_prepare: $trunk_stages trunk buffers, [llength $sinks] sinks moved to [$driver_net getName]"

# TREE
# The tree starts at the last trunk net. The divided clock behind the ICG gets its own tree, which only the list
# of clock nets gives it. SLVT buffers and clusters of up to 30 registers keep the tree to about six levels, which
# the 350 ps insertion limit needs. Clock wires are estimated on M5, where the tree is routed. A cluster spans at
# most 25 um: in trial-6 a 40 um cluster held two groups of registers 25 um apart, and the far group's clock pins
# read 82 ps of slew at TT through the routed leaf net (vias and lower-metal pin access that the M5 estimate leaves out).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -clk_nets [list [$driver_net getName] clk_axi] \
  -sink_clustering_size 30 -sink_clustering_max_diameter 25 -sink_clustering_buffer BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL]
source $::env(FLOW_SCRIPTS)/clock_wires.tcl
