# HOLD IN SCAN SHIFT
# The flow's constraints time the AXI4-Lite inputs on clk_axi, but in scan shift the divider's gate is held open and
# they reach their registers on clk, so shift-mode hold is judged in a session of its own with the shift constraints
# at the fast corner. This session only measures. It writes, for each register input under the margin, how many
# delay buffers bring it back above it, and eco_timing.tcl inserts them in the routed session.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef

# The port budgets count from the mean clock arrival, so the constraints follow the parasitics.
set ::clock_tree_built 1
read_sdc [file dirname $::env(FLOW_SDC)]/shift.sdc

# OpenSTA passes no clock edge through the divider's gate while its test enable is held at 1, which would leave the
# AXI4-Lite registers untimed. test_mode is left free instead, so that the gate passes clk to them as in sign-off.
unset_case_analysis [get_ports test_mode]
report_worst_slack -min -digits 2
report_tns -min -digits 2

# FAILING REGISTER INPUTS
set margin $::env(ECO_HOLD_MARGIN)
set failing {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < $margin} {
    lappend failing [list [get_full_name $pin] $slack]
  }
}
puts "eco_shift_hold: [llength $failing] register inputs under $margin ps"

# DELAY BUFFERS
# Each trial buffer goes right in front of the register input. Its new nets carry no parasitics, and the input net
# loses its own, so the data arrives a little early here and the count errs on the safe side.
set delay_cell BUFx2_ASAP7_75t_R
set out [open $::env(RESULTS_DIR)/6_0_eco_shift_hold.txt w]
set trial 0
foreach entry $failing {
  lassign $entry name before
  set slack $before
  set count 0
  while {$slack < $margin && $count < 3} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
      -buffer_name shift_hold_trial_$trial -net_name shift_hold_trial_net_$trial
    incr trial
    incr count
    set slack [get_property [get_pins $name] slack_min]
  }
  puts $out [list $name $count $before $slack]
  puts "eco_shift_hold: $name [format %.2f $before] ps, $count buffers, [format %.2f $slack] ps"
}
close $out
