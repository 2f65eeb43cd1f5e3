Trial 4: the frozen RTL to global routing
=========================================

This run rebuilt the design from synthesis on the frozen RTL (commit f5b6e98, flow of commit 1560b6c) through the
clock tree and global routing, and started detailed routing on 12 threads. Detailed routing was still in its second
pass at the end of the working period, so it was stopped, and there is no routed database, GDS or final netlist. Stages ran
on 8 threads, global routing on 12.

Stage times and sizes
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - about 30 min
     - 239,501 cells in the synthesis report
   * - floorplan and scan swap
     - 4 min
     - core 349.4 x 218.2 um, utilization 52.0%, 23,586 flops swapped for SDFHx1
   * - placement
     - 44 min (31 in global placement)
     - routability-driven overflow settled with a weighted congestion of 1.04
   * - clock tree, divider, repair, hold crossings
     - 25 min
     - see below
   * - global routing with its repair
     - 45 min
     - no overflow, 1.75 m of wire
   * - detailed routing
     - stopped after 2 h 40 min
     - pin access 9 min, first pass 45 min, second pass not finished

Clock tree
----------

The tree is that of trial-3's third attempt, with the macro buffers now SLVT BUFx8. Each of the 18 macros got its own
buffer on the net above the register leaf nearest its clock pin, 9 to 24 um away. ``cts_divider.tcl`` measured mean
arrivals of 374.1 ps on ``clk`` and 360.4 ps on ``clk_axi`` at SS and left the ICG where it was, 13.9 ps from the
best tap.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS
     - hold WNS / TNS
     - buffers
   * - after the tree, before repair (both corners)
     - -81.7 ps / -20.1 ns
     - -36.1 ps / -4.38 ns
     -
   * - ``cts_repair.tcl``
     - +0.1 ps / 0
     - +10.0 ps (margin) / 0
     - 2,092 hold
   * - ``hold_crossing.tcl``, slow
     - -1.4 ps / -2.1 ps
     - from -17.3 ps (TNS -644 ps) to +10.3 ps
     - 113 hold
   * - ``hold_crossing.tcl``, fast
     - met
     - from -7.0 ps (TNS -219 ps) to +10.0 ps
     - 125 hold
   * - global routing repair (both corners)
     - -2.3 ps / -13.5 ps
     - met
     - 164 setup, 222 hold

Hold repair inserted 2,552 buffers in all, against 2,704 in trial-3. Hold between the two clocks is judged in the
one-corner sessions only (see the plan's Clock tree section).

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              992470        548900           55.31%             0 /  0 /  0
   M3             1848997        693564           37.51%             0 /  0 /  0
   M4             1854217        590793           31.86%             0 /  0 /  0
   M5             2099708        214757           10.23%             0 /  0 /  0
   M6             1461230        269712           18.46%             0 /  0 /  0
   M7             1574916         11720            0.74%             0 /  0 /  0

Own checks and early sign-off on 5_1_grt
----------------------------------------

``make signoff-scripts SIGNOFF_STAGE=5_1_grt`` ran seven checks, five passed and two failed:

- ``scripts/scan_chains.py``: 16 chains, 23,586 scan flops, every flop on a chain, no chain ending on a
  synchronizer's first stage, longest 1,475 (listed miss ``scan_chain_length``).
- ``scripts/scan_shift.sh``: SCAN PASS through all 16 chains on the netlist written from 5_1_grt (738 s in Icarus).
- ``scripts/cell_mix.py``: SLVT 12.4% of 232,279 standard cells, core area 76,233 um2.
- ``scripts/check_floorplan.py`` and the four-state simulation passed.
- Each of the 16 ``scan_out`` ports is driven by a buffer of its own (``scan_port_buffer_N``, read from the database
  with odb), so the port buffer that global placement removed in trial-3 now stays.
- ``flow/scripts/clock_report.tcl`` failed at both corners on the skew of ``clk``:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (latest register)
     - skew
   * - clk
     - SS
     - 511.1 ps (limit 350)
     - 98.4 ps (limit 80)
   * - clk
     - FF
     - 399.5 ps (limit 350)
     - 84.5 ps (limit 80)
   * - clk_axi
     - SS
     - 481.9 ps (limit 420)
     - 14.8 ps
   * - clk_axi
     - FF
     - 371.2 ps
     - 11.7 ps

The report uses the placement estimate with the kit's clock wire resistance and no OCV derate. The macros' clock
arrived between 455.7 and 501.3 ps at SS, inside the registers' spread of 412.7 to 511.1 ps, so their buffers do
not yet put them ahead of all the registers that drive them (design review R8). The latest register is
``gen_lane[2].u_lane/gram_norm[0]``; trial-3 read 58.6 ps of skew on the same tree settings, so the new spread
comes from this placement and has not been traced yet. The placement picture (grt.png, one colour a lane, and one
each for the reciprocal, rate, sequencer and BIST units) shows lane 2 in two pieces on either side of the die's middle,
which would lengthen some of its leaf wires.

``signoff run --early`` on 5_1_grt passed lock, placement (taps on all 232,279 cells), exceptions, constrained and
sdc, with 170,430 timed endpoints and 20 exceptions.

Detailed routing
----------------

The first pass took 45 minutes on 12 threads, with a peak of 47.7 GB, and ended with 54,890 violations, 1.36 m of
wire and 2.42 million vias:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    329      0    123      0     25      0      8      0
   EOL                  0      0   2626      0    225      0    130      0      6      0      2      0      0
   Metal Spacing      148      0   1143      0   2204      0    242      0     24      0     19      0      8
   Recheck             40      0  13551      0   7751      0   1458      0    134      0     27      0      2
   Short                0      2   3357     63    427     17    237      6     79      6     50      4      6
   eolKeepOut           0      0  18762      0    908      0    699      0     36      0      6      0      0

The second pass reported 10% after 5 minutes and had not reported 20% an hour and 40 minutes later, with all
12 threads busy and 13 GB of the router's memory in swap; the run was stopped there at the end of the working
period. As in trial-3, the M2
end-of-line keep-out and the rechecks beside cell pins make up most of the count, while M5 to M7 stay nearly empty.

Not run on this design
----------------------

Every routed check of the sign-off command (routing, antenna, grid, parasitics, slack in all three modes at both
corners, clocks, electrical, power, IR drop, DRC, LVS, equivalence and the RTL match of the final netlist, structure,
crossings and gate-level simulation) and the own checks on a final netlist.

Next
----

- Detailed routing must finish inside one working period. The installed router has no supported way to resume a
  stopped routing from its database, so a split at an end iteration would start its passes again.
- The M2 count points to pin access among abutting cells at 52% utilization with no placement padding. A
  detailed-placement padding of one site and a higher M2 adjustment are the candidates, to be judged on the first
  pass's count and time.
- Trace the late ``clk`` leaf in lane 2 and the macros' arrivals on routed parasitics before changing the tree.
