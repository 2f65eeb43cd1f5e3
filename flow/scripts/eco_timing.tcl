# TIMING ECO ON THE ROUTED DATABASE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/clock_wires.tcl
set block [ord::get_db_block]

# ROUNDS
# The first round repairs the base database; a later one (ECO_ROUND) repairs the routed result of the round before,
# with the sign-off's parasitics of that result. Cells and nets that a later round adds carry its tag in their names.
set eco_round $::env(ECO_ROUND)
set eco_tag [expr {$eco_round == 1 ? "" : "eco${eco_round}_"}]

# The flow's excluded cells hold here too. Without them, repair_design buffered long wires with HB1xp67 delay cells.
set_dont_use $::env(DONT_USE_CELLS)

# SIGN-OFF PARASITICS
# Sign-off's SS and FF are the flow's slow and fast corners. The read parasitics time every net that the repair
# leaves alone; a net that it changes is timed with the resizer's own estimate from then
# on, so that estimate must be close to the sign-off's.
# - With none, the repair timed those nets with wire load models, which add no wire in this kit (EST-0027), and its
#   rebuffering failed on them (RSZ-0075): trial-7's repair read +4.5 ps, the sign-off -73.3 ps.
# - The placement estimate reads 41 ps more slack than the sign-off's parasitics on the 1,000 worst endpoints of
#   trial-8's base database: trial-9's repair read +20.6 ps with it, and the sign-off -68.8 ps.
# - The estimate of the global routes on the routed database (the global router routes no net there, since every
#   net has wires) is within 4.2 ps of the sign-off's on average on the same endpoints, within 8 ps on the 100
#   worst. New and changed nets are routed by the incremental global routing that brackets the repair.
# The global router takes the flow's layers and adjustments. The detailed placer's grid is built first
# (check_placement): without it, the first buffer that the resizer places under global-route parasitics crashed
# the session (a SIGSEGV in the placer's legal position, in the first attempt of trial-9's probe).
source $::env(FLOW_SCRIPTS)/global_route.tcl
remove_fillers
check_placement
global_route -congestion_iterations 30 -verbose
# A later round starts from a database that the first round's router finished, on which the routes that the
# resizer's global-routing estimate reads did not reach every pin of some nets (trial-11's first attempt stopped in
# repair_design with RSZ-0074 on a net of a first-round buffer, after EST-0026 on nine other nets). It estimates the
# nets that it changes from their placement (clock wires on M5, clock_wires.tcl); every other net keeps the
# sign-off's parasitics read below.
if {$eco_round == 1} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef

# CONSTRAINTS
# The port budgets count from the mean clock arrival, so the constraints follow the parasitics.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# With both corners in one session, clk_axi gets the slow corner's latency up to the divider at the fast corner too,
# so hold between clk and clk_axi is wrong here. It is left out, as in the clock tree stage (cts_repair.tcl), and
# sign-off times it one corner at a time.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_axi]
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk]

source $::env(FLOW_SCRIPTS)/stage_report.tcl
srp_stage_report 6_1_eco_before
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/6_1_eco_before_slew.rpt

# PLACEMENT AND CONNECTIONS BEFORE THE EDITS
# Every cell keeps its site unless it is new or resized, and only nets whose pins changed lose their wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
set original_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  dict set original_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set original_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set original_nets [$net getName] [net_pins $net]
}

global_route -start_incremental

# SHIFT-MODE HOLD
# The counts come from the session with the shift constraints (eco_shift_hold.tcl). The buffers go in before setup
# repair, so that it sees them in the functional paths.
set shift_buffers 0
set file [open $::env(RESULTS_DIR)/6_0_eco_shift_hold.txt]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign $line name count
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
      -buffer_name ${eco_tag}shift_hold_$shift_buffers -net_name ${eco_tag}shift_hold_net_$shift_buffers
    incr shift_buffers
  }
}
close $file
puts "eco_timing: $shift_buffers delay buffers for shift-mode hold"

# CLOCK LEAVES
# Sign-off limits the registers' clock-pin slew at TT, where it reads about 0.9 of the slow corner's. In trial-7,
# upsizing the leaf buffers whose registers read over 60 ps at SS to BUFx16f left 9 pins over the limit at TT: the
# slew there comes from the leaf net's wire and vias, which a stronger driver does not shorten. A leaf whose
# registers read over 55 ps at SS is split instead: the registers are halved along the longer side of their spread,
# and the half farther from the leaf gets a new buffer of the leaf's size, fed from the leaf's own input net, so
# that both halves stay at the leaf's level of the tree. A tree buffer that drives registers beside other tree
# buffers gives its registers to a new leaf. The macros have their own buffers and are left alone.
set clock_slew_limit 55
set leaf_drivers {}
foreach pin [all_registers -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {$master eq "NULL" || [$master isBlock]} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "eco_timing: no slew at [get_full_name $pin]"
  }
  if {$slew <= $clock_slew_limit} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set inst [get_full_name [get_cells -of_objects $driver]]
  if {$inst ni $leaf_drivers} {
    lappend leaf_drivers $inst
    puts "eco_timing: [get_full_name $pin] [format %.1f $slew] ps, driver $inst [get_property [get_cells $inst] ref_name]"
  }
}
set split_index 0
foreach name $leaf_drivers {
  set driver [$block findInst $name]
  set output [[$driver findITerm Y] getNet]
  set input [[$driver findITerm A] getNet]
  set registers {}
  set buffers 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [[$iterm getInst] getMaster]
    if {[$sink isBlock]} continue
    if {[string match BUF* [$sink getName]] || [string match INV* [$sink getName]]} {
      # A dummy load of the tree builder (a buffer that drives nothing) is not a tree buffer.
      set sink_output [[[$iterm getInst] findITerm Y] getNet]
      if {$sink_output ne "NULL" && [llength [lmap t [$sink_output getITerms] {expr {[$t isInputSignal] ? 1 : [continue]}}]] > 0} {
        incr buffers
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} continue
  if {$buffers > 0} {
    set moved $registers
  } elseif {[llength $registers] >= 2} {
    set xs {}
    set ys {}
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set keyed {}
    foreach iterm $registers {
      lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
    set high [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
    set driver_position [lindex [$driver getLocation] $axis]
    set low_mean [expr {[tcl::mathop::+ {*}[lmap e [lrange $keyed 0 [expr {$half - 1}]] {lindex $e 0}]] / double($half)}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap e [lrange $keyed $half end] {lindex $e 0}]] / double([llength $high])}]
    set moved [expr {abs($high_mean - $driver_position) >= abs($low_mean - $driver_position) ? $high : $low}]
  } else {
    puts "eco_timing: $name drives one register, left as it is"
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $moved]
  set buffer [odb::dbInst_create $block [$driver getMaster] ${eco_tag}clock_split_$split_index]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${eco_tag}clock_split_net_$split_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  puts "eco_timing: $count of [llength $registers] registers of $name ([[$driver getMaster] getName]) to ${eco_tag}clock_split_$split_index"
  incr split_index
}
global_connect
puts "eco_timing: [llength $leaf_drivers] clock drivers over $clock_slew_limit ps at SS, $split_index new leaf buffers"

# ELECTRICAL AND TIMING REPAIR
repair_design -slew_margin 10 -cap_margin 10 -verbose

# SCAN FLOPS ON FAILING PATHS
# Scan flops are excluded cells, so the resizer never swaps them, and they keep the flow's LVT: at SS and 2 fF,
# SDFHx1's clock to output is 61 ps in LVT and 50 ps in SLVT, and its setup time 29 and 26 ps. Every SDFHx1 that
# launches or captures a path under the setup margin takes the SLVT flavour. The flavours share one layout, so
# these flops keep their site and wires (see the locks below).
set fast_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_SL]
if {$fast_flop eq "NULL"} {
  error "eco_timing: no SDFHx1_ASAP7_75t_SL in the libraries"
}
set slow_flops {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R}
set swapped_flops 0
set flop_paths [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 10000 \
  -endpoint_path_count 1]
foreach path $flop_paths {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[string first / [get_full_name $pin]] < 0} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ni $slow_flops} continue
    $inst swapMaster $fast_flop
    incr swapped_flops
  }
}
puts "eco_timing: [llength $flop_paths] endpoints under $::env(ECO_SETUP_MARGIN) ps, $swapped_flops scan flops to SLVT"

source $::env(FLOW_SCRIPTS)/eco_skew.tcl

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
srp_stage_report 6_1_eco_repaired

# LEGALIZATION
# The unchanged cells are LOCKED while the detailed placer runs and PLACED again after it. So are cells that only
# changed Vt flavour: the flavours differ in their implant layers alone, so such a cell keeps its site and wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}
set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $pad -right $pad
set locked {}
set changed_cells {}
# The macros and tap cells are LOCKED in the database and never move. The first round counts LOCKED cells as changed,
# so that it reroutes every net of the 18 macros (trial-11's first attempt of the second round, which did the same,
# rerouted 2,061 nets for 11 new cells and 2 pin swaps); it keeps that, since trial-10's database was made so. A
# later round leaves them and their nets alone.
set fixed_status [expr {$eco_round == 1 ? {FIRM FIXED COVER} : {FIRM FIXED COVER LOCKED}}]
set flavour_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $original_cells $name]} {
    lassign [dict get $original_cells $name] original_master original_location
  } else {
    set original_master ""
  }
  if {$original_master ne "" && [footprint $original_master] eq [footprint $master]
      && $original_location eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    if {$original_master ne $master} {
      incr flavour_swaps
    }
  } elseif {[$inst getPlacementStatus] ni $fixed_status} {
    lappend changed_cells $name
  }
}
puts "eco_timing: [llength $locked] cells locked ($flavour_swaps of them in a new Vt flavour), [llength $changed_cells] new or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
set changed_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $original_nets $name] || [dict get $original_nets $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_timing: [dict size $changed_nets] nets rerouted"
# The incremental global routing of the changed nets ended with congestion on this block (GRT-0116 in the second
# attempt of trial-9's probe, 4,882 nets). It is allowed here, and the detailed router's violation count decides;
# that probe's detailed routing was stopped in its first pass, so a routed result of this step is not yet known.
global_route -end_incremental -allow_congestion
# The repaired and legalized database, so that routing can start again from it.
write_db $::env(RESULTS_DIR)/6_1_eco_placed.odb

# DETAILED ROUTING
# The router holds up to 40 GB on this block with the design loaded, so it starts only once the memory that other
# processes leave to this session, its own resident memory included, reaches 40 GB. A bar on free memory alone never
# opens once this session holds more than the machine less the bar (trial-8: 32 GB resident after the repair, with
# at most 15 GB free).
proc meminfo_kb {file key} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "$key:\\s+(\\d+)" $text -> kb]} {
    error "eco_timing: no $key in $file"
  }
  return $kb
}
proc session_gb {} {
  set kb [expr {[meminfo_kb /proc/meminfo MemAvailable] + [meminfo_kb /proc/[pid]/status VmRSS]}]
  return [expr {$kb / 1048576.0}]
}
while {[session_gb] < 40} {
  puts "eco_timing: [format %.1f [session_gb]] GB for this session, waiting for 40"
  after 60000
}

source $::env(FLOW_SCRIPTS)/net_names.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1 \
  -drc_report_iter_step 5]

# A pin of an untouched net can lose its access point (DRT-1231) in the incremental routing, and rerouting that net
# alone moves the error to another. After the first such error every signal wire is destroyed, and the whole block is
# routed again along the global routing's guides, which every routed net keeps.
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco_timing: DRT-1231, every signal wire destroyed ($destroyed nets), routed again from the guides"
  detailed_route {*}$route_args
}

check_antennas -report_file $::env(REPORTS_DIR)/6_1_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
