# TIMING REPAIR AFTER THE TREE
# The port budgets count from the mean clock arrival at the port registers, which exists only once the tree is
# built, so the constraints are read again here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_cts_divider.odb 3_place.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/clock_wires.tcl

# With both corners in one session, OpenSTA gives clk_axi the slow corner's latency up to the divider at the fast
# corner too, so hold between the two clocks is wrong here. It is left out of this session and of the later
# stages, which read the SDC written below, and hold_crossing.tcl repairs it in a session of one corner at each
# corner. The sign-off SDCs time it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_axi]
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/stage_report.tcl
srp_stage_report 4_3_before_repair

# Legalize with the padding of the flow's own stages (flow/settings/place.mk).
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Setup is repaired to a margin: in trial-7 the worst path (accumulate_mode through the 100-bit adder) met with
# +0.1 ps here and read -65.7 ps after global routing, so the placement estimate is about 65 ps optimistic on it.
set ::env(SETUP_SLACK_MARGIN) 40
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
srp_stage_report 4_3_cts_repair
write_db $::env(RESULTS_DIR)/4_3_cts_repair.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
