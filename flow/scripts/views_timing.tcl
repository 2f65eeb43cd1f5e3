# One corner per session, because a generated clock mixes the arrivals of every corner that is loaded.
set corner $::env(VIEWS_CORNER)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "views_timing: corner $corner is neither slow nor fast" }
}
source $::env(PLATFORM_TCL)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The model is read without the SDC's driving cells, because write_timing_model counts the clock port's driver into
# every arc, and the SoC brings its own driver to the pin.
set task $::env(VIEWS_TASK)
if {$task eq "model"} {
  rename set_driving_cell sdc_driving_cell
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set facts [open $::env(VIEWS_FACTS) w]

# PORT SLACK
# Each port's worst slack at its own pin, with the mode's derates and without them, and the late and early clock
# arrival at the register that the port budgets count from.
proc port_slacks {facts label} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {$slack ne "" && $slack < 1e29} {
        puts $facts [format "%s %s %s %.2f" $label $side $name $slack]
      }
    }
  }
  foreach key [array names ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    foreach side {max min} {
      dict for {tag seconds} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $tag 0] eq $clock} {
          set arrival($side) [sta::time_sta_ui $seconds]
        }
      }
    }
    puts $facts [format "reference %s %s %.2f %.2f" $label $clock $arrival(max) $arrival(min)]
  }
}

# The budgets count from a reference register whose clock path shares the trunk with the registers behind the ports
# (for clk_axi, the divider's gate and its tree too), and the block's timing removes the early and late spread on that
# common part (clock reconvergence pessimism removal). A model has no reference register inside, so the same slack is
# written once more without that removal, for the wrapper check to compare the model with.
if {$task eq "constraints"} {
  write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
  port_slacks $facts derated
  unset_timing_derate
  port_slacks $facts nominal
  set ::sta_crpr_enabled 0
  port_slacks $facts uncredited
  set ::sta_crpr_enabled 1
}

# TIMING MODEL
# clk_axi is created on the divider's gate, inside the block, so write_timing_model would drop every arc against it.
# The model is written with clk reaching the AXI registers through the gate instead, which puts those arcs on the clk
# pin with the same clock path. The SoC times them over two clk cycles, as axi_phase marks.
if {$task eq "model"} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $facts [format "area_um2 %.3f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
  set power [sta::design_power [sta::cmd_scene]]
  puts $facts [format "leakage_w %.6e" [lindex $power 2]]

  delete_generated_clock [get_clocks clk_axi]
  write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name srp_top $::env(VIEWS_MODEL)
}
close $facts
