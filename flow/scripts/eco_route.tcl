# ROUTING REPAIR AFTER THE ECO
# The ECO's detailed routing (eco_timing.tcl) can stop on a pin without an access point (DRT-1231) on a net that it
# did not touch. After such an error the router gives up on the rest in the same session: in trial-7 its third
# attempt ran 64 iterations at 1,923 violations without a change. This step reads the ECO's routed database in a
# session of its own and lets the router finish it from the existing wires. On DRT-1231 the nets of the named pins
# lose their wires, the database is written back, and the next attempt starts in a new session (mk/eco_route.mk).
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
remove_fillers
source $::env(FLOW_SCRIPTS)/net_names.tcl

set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1 \
  -drc_report_iter_step 5]
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set file [open $log_file]
  set text [read $file]
  close $file
  set destroyed 0
  foreach {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  if {$destroyed == 0} {
    error "eco_route: DRT-1231 and no wire left to remove: $message"
  }
  write_db $::env(RESULTS_DIR)/5_route.odb
  set marker [open $::env(RESULTS_DIR)/eco_route.retry w]
  puts $marker $destroyed
  close $marker
  puts "eco_route: DRT-1231, $destroyed nets lose their wires, the next attempt starts in a new session"
  exit
}

# The router's own count of what it left, read from its log: the step fails on any violation.
set file [open $log_file]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $file]]
close $file
if {[llength $counts] == 0} {
  error "eco_route: no violation count in $log_file"
}
set left [lindex $counts end]
if {$left != 0} {
  error "eco_route: detailed routing ended with $left violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_1_eco_route_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
