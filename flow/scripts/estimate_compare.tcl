# ESTIMATES AGAINST THE SIGN-OFF'S PARASITICS
# Times every register data input of a routed database with the resizer's estimates and with the sign-off's SS
# parasitics, and writes each input's setup slack, one file a source, for scripts/estimate_compare.py. The sources:
# the placement estimate as the platform sets it, the same with the signal wires' capacitance 1.8 times and with
# resistance 1.3 and capacitance 1.5 times, the global-routing estimate after global_route with the flow's layers,
# and the sign-off's parasitics (read last, since each estimate replaces the parasitics of every net).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(COMPARE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/clock_wires.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set ends [all_registers -data_pins]
file mkdir $::env(COMPARE_DIR)
proc slacks {tag} {
  global ends
  set out [open $::env(COMPARE_DIR)/slack_$tag.tsv w]
  foreach pin $ends {
    puts $out "[get_full_name $pin]\t[get_property $pin slack_max]"
  }
  close $out
  puts "estimate_compare: $tag, worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  # The worst path between the named pins, with each net's load, to see where the sources part.
  report_checks -corner slow -from [get_pins $::env(COMPARE_STARTPOINT)] -to [get_pins $::env(COMPARE_ENDPOINT)] \
    -fields {cap slew} -digits 1 \
    > $::env(COMPARE_DIR)/path_$tag.rpt
}
# The platform's signal wire values (setRC.tcl).
set resistance 3.23151E-02
set capacitance 1.73323E-01
foreach {tag r_scale c_scale} {placement 1.0 1.0 placement_c1.8 1.0 1.8 placement_r1.3_c1.5 1.3 1.5} {
  set_wire_rc -signal -resistance [expr {$resistance * $r_scale}] -capacitance [expr {$capacitance * $c_scale}]
  estimate_parasitics -placement
  slacks $tag
}
set_wire_rc -signal -resistance $resistance -capacitance $capacitance
source $::env(FLOW_SCRIPTS)/global_route.tcl
remove_fillers
global_route -congestion_iterations 30
estimate_parasitics -global_routing
slacks global_routing
read_spef -corner slow $::env(COMPARE_SPEF)
slacks signoff
