# LEAVES FOR REGISTERS ON INNER TREE NETS
# The tree builder hangs a few registers directly on an inner net of the tree, beside the leaf buffers that the net
# drives. Such a net spans the whole cluster of its leaves, and in trial-7 a register on it read 87.2 ps of clock slew
# at TT (limit 60) at the end of a 20 um branch. Each inner net that drives registers gets a leaf buffer of its own
# for them, placed at their centroid; it stands at the same level as the net's other leaves, so the registers keep
# their place in the tree's balance. The tree builder's dummy loads (buffers that drive nothing) do not make a net
# an inner one.
set block [ord::get_db_block]

proc srp_clock_sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  set name [$master getName]
  if {[string match BUF* $name] || [string match INV* $name]} {
    # The tree builder adds dummy loads (clkload*) to balance nets: buffers whose output drives nothing.
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} { return load }
    foreach sink [$output getITerms] {
      if {[$sink isInputSignal]} { return buffer }
    }
    return load
  }
  if {([string match SDF* $name] || [string match DFF* $name] || [string match DLL* $name])
      && [[$iterm getMTerm] getName] eq "CLK"} { return register }
  return other
}

set stray_index 0
set stray_registers 0
set tree_nets 0
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue
  incr tree_nets
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    switch [srp_clock_sink_kind $iterm] {
      register { lappend registers $iterm }
      buffer { incr buffers }
    }
  }
  if {$buffers == 0 || [llength $registers] == 0} continue

  set count [llength $registers]
  if {$count <= 6} {
    set cell BUFx4_ASAP7_75t_SL
  } elseif {$count <= 15} {
    set cell BUFx8_ASAP7_75t_SL
  } else {
    set cell BUFx12f_ASAP7_75t_SL
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "cts_leaves: no master $cell"
  }
  set buffer [odb::dbInst_create $block $master clkbuf_stray_$stray_index]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_stray_$stray_index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  puts "cts_leaves: [$net getName] ([$driver getName], $buffers buffers) gives $count registers to clkbuf_stray_$stray_index ($cell)"
  incr stray_index
  incr stray_registers $count
}
if {$tree_nets == 0} {
  error "cts_leaves: no net driven by a tree buffer (clkbuf*) found"
}
puts "cts_leaves: $tree_nets tree nets, $stray_registers registers on inner nets moved to $stray_index new leaf buffers"
global_connect
