# METAL ECO ON THE ROUTED DATABASE
# Trial-13's sign-off routing check found one marker on eco_vt, in every one of its tilings: the M4 line end of
# gen_lane[0].u_lane/_39150_ (a patch that the router added at 62.255 um to clear the corner spacing to the
# neighbouring net's line end one track up) runs 18 nm beside the M4 enclosure of a VDD via stack, where M4 needs
# 24 nm (Metal Spacing and LEF58 EOLKEEPOUT, at 62.255 137.991 um). The enclosure is off the M4 tracks, between
# 137.958 and 137.982 um, so no M4 line end on the track above can end within 40 nm of it, and the M2, M3 and M4
# tracks of the neighbouring nets around that line end are all taken.
# The stack joins the VDD M5 stripe at x 62.04 to 62.256 um to the M1 and M2 rail at y 137.97 um. This stage removes
# that one stack (its M2-M3, M3-M4 and M4-M5 vias and the M3 fill between them): the rail keeps its stacks at every
# other VDD stripe, and the stripe keeps its stacks on every other VDD rail, so VDD stays in one piece and the
# sign-off's IR analysis judges the result. No signal wire and no cell changes, so the sign-off's parasitics of
# eco_vt still hold for every signal net.
# Each cut names its net, a box that holds the stack exactly, and the shapes expected inside: the stage stops if the
# database holds anything else there. After the cuts, the router's checker (drt::check_drc) must find no marker in
# the check box around them. With ECO_METAL_CUT = 0 the cuts are left out, and the check must fail on the marker
# (make eco-metal-bad).
read_db $::env(ECO_METAL_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# net, box in um {x1 y1 x2 y2}, expected shapes (via names, or LAYER/SHAPE_TYPE for a wire)
set cuts {
  {VDD {62.040 137.950 62.256 137.990} {via4_5_216_32_1_1_250_58 VIA34_1_4_58_52 VIA23_1_6_36_36 M3/DRCFILL}}
}
set check_box {58.0 134.0 72.0 142.0}

proc metal_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
proc metal_shape_name {box} {
  if {[$box isVia]} {
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    return [$via getName]
  }
  return "[[$box getTechLayer] getName]/[$box getWireShapeType]"
}

set removed 0
if {$::env(ECO_METAL_CUT)} {
  foreach cut $cuts {
    lassign $cut net_name microns expected
    lassign [lmap value $microns {metal_dbu $value}] x1 y1 x2 y2
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco_metal: no net $net_name"
    }
    set inside {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          lappend inside $box
        }
      }
    }
    set found [lsort [lmap box $inside {metal_shape_name $box}]]
    if {$found ne [lsort $expected]} {
      error "eco_metal: $net_name in {$microns} holds {$found}, expected {$expected}"
    }
    foreach box $inside {
      puts "eco_metal: $net_name [metal_shape_name $box] at [expr {[$box xMin] / double($dbu)}]\
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]\
        removed"
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "eco_metal: $removed shapes removed"

# CHECK
# The router's checker reads the database once per session, so the check runs once, after the cuts.
set report $::env(ECO_METAL_REPORT)
drt::check_drc -box [lmap value $check_box {metal_dbu $value}] -output_file $report -marker_name eco_metal
set markers [[$block findMarkerCategory eco_metal] getMarkerCount]
puts "eco_metal: $markers markers in {$check_box} um ($report)"
if {$markers != 0} {
  error "eco_metal: $markers markers left in {$check_box} um"
}
if {[info exists ::env(ECO_METAL_OUTPUT)]} {
  write_db $::env(ECO_METAL_OUTPUT)
}
