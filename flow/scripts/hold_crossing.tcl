# HOLD BETWEEN CLK AND CLK_AXI
# The multi-corner sessions leave hold between the two clocks out, since there the generated clock's latency mixes
# the corners. It is repaired here in a session of one corner, once at each corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_INPUT) 3_place.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/clock_wires.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/stage_report.tcl
set corner [lindex $::env(CORNERS) 0]
srp_stage_report 4_4_before_hold_$corner

# Legalize with the padding of the flow's own stages (flow/settings/place.mk).
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
estimate_parasitics -placement
srp_stage_report 4_4_hold_$corner
write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT)
