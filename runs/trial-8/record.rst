Trial 8: odd-width trunk rule, leaves for stray registers, early mode clock, repair margins
==========================================================================================

Trial-8 rebuilt the block from an empty build folder with the sources of commit edd2166 (RTL unchanged since
trial-7) in one ``make final`` (synthesis to the routed base database and its GDS), ran the whole sign-off command
on that database, and started the ECO (``make eco``), whose repair ran but whose routing did not (see Not run).
Threads: 8 for synthesis to the clock tree, 12 for routing and the ECO, 8 for the sign-off run.

What changed against trial-7
----------------------------

- Clock trunk: the non-default rule triples the M5 to M7 width (was doubled, an even multiple that M5.W.3 forbids).
- Clock tree: a register that the tree builder hangs on an inner tree net gets a leaf buffer of its own at the level
  of the net's other leaves (flow/scripts/cts_leaves.tcl). In this run one register (on
  ``clknet_6_11_0_clock_trunk_net_2``, beside nine leaf buffers) moved to a new BUFx4 leaf, as in trial-7's worst
  clock slew pin.
- Clock tree: the four accumulate_mode registers are fed from the net two levels above their leaf through a BUFx4 of
  their own (flow/scripts/cts_skew.tcl), so that they launch about one buffer ahead of the accumulators.
- Clock tree stage: setup repair to a 40 ps margin (flow/scripts/cts_repair.tcl).
- ECO: leaves whose registers read over 55 ps of clock slew at SS are split in two instead of upsized; setup repair
  to a 35 ps margin (mk/eco.mk).

Stage times (base variant)
--------------------------

Synthesis 12 minutes, floorplan 3, placement 22 (global placement 15), clock tree and its repair 24 (setup and hold
repair 15), global routing and its repair 25 (repair_design 5, repair_timing on the worst path 12), detailed
routing 94 (34,495 violations after the first pass, 0 after the last; peak 48.9 GB resident, with swap beside
it), final report and GDS 10. The base GDS was written at 21:43, 3 h 9 min after the start.

Timing through the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - trial-7
     - trial-8
   * - clock tree, before repair (flow estimate, SS)
     - not recorded
     - -160.1 ps, ``imag_addend_q`` of lane 1
   * - clock tree, after repair (margin 40 ps)
     - +0.1 ps; hold +10.0 ps
     - +24.7 ps (the margin was not reached); hold +10.0 ps at SS and FF; 141,544 instances, utilization 51.4%
   * - global routing, after repair on the worst path
     - -65.7 ps
     - -43.1 ps, TNS -1.76 ns; hold -1.5 ps; 142,456 instances, utilization 51.6%; no overflow
   * - base database with the sign-off's parasitics (ECO, before)
     - -86.0 ps
     - -57.0 ps, TNS -1.38 ns (887 endpoints under the ECO's 35 ps margin); hold -9.8 ps
   * - after the ECO's repair
     - +4.5 ps setup, +5.2 ps hold
     - +30.1 ps setup (the 35 ps margin was not reached), +5.1 ps hold; the ECO's estimate, see ECO below

The worst path at global routing starts at lane 0's ``u_mac.imag_product_q[2]`` and ends at
``u_mac.imag_accumulator[93]``: a BUFx6f repair buffer drives a 37.8 fF net (about 80 ps of wire), and about twenty
levels of AO21 and OA211 carry logic of the 100-bit adder follow (about 700 ps). The launch clock arrives at
338.1 ps, the capture clock at 286.5 ps (18.2 ps given back by reconvergence pessimism removal). The
worst path no longer starts at an accumulate_mode register, whose clock now arrives about one buffer early.

Clock tree
----------

The tree stage's log: flow/scripts/cts_leaves.tcl read 594 tree nets and moved one register, which the tree builder
had hung on ``clknet_6_11_0_clock_trunk_net_2`` beside nine leaf buffers, to a new BUFx4 leaf (``clkbuf_stray_0``);
flow/scripts/cts_skew.tcl moved the four accumulate_mode registers to BUFx4 buffers fed from the nets two levels
above their leaves; 483 register leaves in all.

Own clock report on the tree stage's database (``make signoff-clock-slow SIGNOFF_STAGE=4_cts``, parasitics estimated
from placement, clock wires on M5, SS with the SDC's OCV derates):

.. code-block:: text

   clock    sinks      count   earliest     latest   spread  nominal
   clk_axi  registers    399      309.8      314.2      4.3    299.2
   clk      registers  14144      263.5      328.3     64.8    312.7
   clk      macros        18      268.8      313.3     44.5    298.4
   clock_report: 4 passed, 0 failed, 0 listed misses

The earliest clk register is lane 1's ``accumulate_mode[1]``, clocked early on purpose.

ECO
---

``make eco`` (commit 0184c15) took the sign-off's parasitics of the base database from a run of the parasitics
check alone (12 minutes), and the shift-mode session found 66 register inputs under 5 ps of hold, which got 100
delay buffers. The timing session read the base database at -57.0 ps of setup at SS (TNS -1.38 ns), the same figure
as the whole sign-off run on it, and -9.8 ps of hold. It split the three leaves whose registers read over 55 ps of
clock slew at SS (clkbuf_leaf_176, 69.9 ps, 15 of 30 registers moved; clkbuf_leaf_179, 89.2 ps, 5 of 10;
clkbuf_leaf_175, 63.0 ps, 15 of 30) with new leaf buffers; repair_design buffered 3 slew misses; repair_timing
resized 619 cells (513 of them to a faster Vt), cloned 11, swapped pins on 48 and inserted 1 buffer, and reached
+30.1 ps, short of its 35 ps margin (RSZ-0062); hold repair inserted 13 buffers (+5.1 ps). 7,510 cells were new or
resized, and 3,610 nets lost their wires.

The log shows why the ECO's figure is optimistic (design review U7). Before repair_design, before repair_timing and
before hold repair, the resizer warns "EST-0027 no estimated parasitics. Using wire load models": a net whose
driver the repair resizes or whose loads it moves loses the read parasitics and is timed with wire load models,
which in this kit add no wire. The rebuffering move also failed 428 times (RSZ-0075, makeBufferedNet failed), on
the adder gate ``_57612_`` among others, the gate that drives 26 fF on the worst path. Trial-7's ECO left the same
gate unbuffered.

The first timing session then waited for memory before detailed routing: its bar, 30 GB free, could not open while
the session itself held 32 GB on the 47 GB machine. It was stopped at 22:14, the bar was changed to count the
session's own memory (commit 1580768: other processes must leave it 40 GB), and the timing step ran again from the
same parasitics and shift-mode result at 22:16 (``make eco-timing``). The repair gave the same figures. The second
session waited for memory too, while the sign-off run on the base database held it, and was stopped by hand
before routing (see Not run).

Sign-off on the base database
-----------------------------

``signoff run signoff/srp.toml -D variant=base -j 8 --record --out build/signoff/base-t8`` (52 minutes, beside the
ECO) judged the routed base database and wrote runs/signoff.csv. The flow's sources were those of commit edd2166;
the run started at commit 0184c15, whose change is to the ECO script alone.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 1543 s
           fail slew/func/FF: 9 pins over; worst gen_lane[1].u_lane/_85454_/A1 0.3242 ns (at most 0.32)
           (the same in bist and shift)
   OPEN  slack        45 of 54 items passed, 1548 s
           fail setup/func/SS: -0.056988 ns, gen_lane[0].u_lane/u_mac.real_product_q[2]$_SDFF_PP0_/QN
             to gen_lane[0].u_lane/u_mac.real_accumulator[97]$_SDFF_PP0_/D; 128 of 30915 endpoints miss, by 1.379 ns in all
           fail setup/bist/SS: the same path
           fail hold/func/FF: -0.009935 ns, scan_in[0] to gen_lane[1].u_lane/inverse_data[76]$_SDFF_PP0_/SI; 4 endpoints
           fail hold/shift/FF: -0.010096 ns, scan_in[0] to the same SI pin; 58 of 45438 endpoints miss
           fail hold/shift/SS: -0.003767 ns, s_axi_araddr[4] to u_regs/read_addr[4]$_SDFFE_PP0P_/D
           (and hold at TT: -0.001 ns in func and bist, -0.009 ns in shift)
   OPEN  clocks       18 of 21 items passed, 2189 s
           fail slew/func/TT: 84.169 ps (at most 60), gen_lane[0].u_lane/u_mac.imag_addend_q[93]$_SDFF_PP0_/CLK;
             9 of 14543 pins over (the same in bist and shift)
   FAIL  drc          3 of 4 items passed, 2295 s
           fail pending/*: nothing fails under the pending row srp:drc: remove the row
           note: the deck ran on 114 of the die's 570 windows; --seed draws others
   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/views/*.lef
   PASS  ir           2 of 2 items passed, 2584 s   (VSS 1.3873%, 9.71 mV; VDD 0.78157%, 5.47 mV)
   PASS  routing      6 of 6 items passed, 3112 s
   SIGNOFF FAIL srp (not signed off): 24 passed; failed: drc, electrical, rebuilt; open: slack, clocks; not
   applicable: frozen, antenna, levels, faults, record

- slack: the worst setup path starts at ``u_mac.real_product_q[2]`` (launch clock 306.7 ps through
  clkbuf_6_53, a level-6 buffer of 10 loads at 35 fF, and clkbuf_leaf_248) and ends at ``u_mac.real_accumulator[97]``
  (capture clock 252.9 ps, 17.9 ps given back by reconvergence). The placement buffer ``place27393`` (BUFx6f) drives
  32 fF, and the next gate's delay with its wire is 135 ps; the adder gate ``_57612_`` (OA31x2) drives 26 fF at
  117 ps of slew; about 25 levels of the adder follow. The hold misses are on scan paths and one AXI input; the ECO's
  shift-hold step and hold repair are where the flow repairs them, and its database was not judged.
- electrical: the nine pins are A1 inputs in lane 1's logic, 0.1 to 4.2 ps over the 320 ps limit at FF. Trial-6 and
  trial-7 passed this check.
- clocks: the worst pin is a register of clkbuf_leaf_179 (BUFx12f, 10 registers), which the ECO found at 89.2 ps
  at SS and split. Read from the base database afterwards: the leaf sits at (104.7, 177.4) um near the north edge
  and drives 11 clock pins spread 33 um wide (x 77 to 110 um, y 174 to 180 um) with 113 um of wire, against the
  tree stage's cluster span of 25 um; clkbuf_leaf_176 spans 32 um with 30 pins and 88 um of wire. Trial-7's worst case, a register on an inner tree net, has a leaf of its own in trial-8.
- drc: no marker in the judged windows (114 of 570, drawn with the default seed as in trial-7; whether the window
  of trial-7's two M5.W.3 markers was among them was not read). The only failing item is the pending row written
  for trial-7's markers, now removed.
- rebuilt: the run came before any views of trial-8, and none were built.
- Passed: lock, design, bench (13 of 13), coverage (99.6% of lines, 99.1% of branches), mutants (93.3%, 70.0% in
  control logic), gatesim (20 of 20: the bench's workload, bist with a stuck bit in each macro, numeric, corners,
  axi, ordering and the reset runs on the synthesized and the final netlist), size (137,429 cells in synthesis),
  equiv, rtl (6 of 6), structure, crossings, placement, macros, grid, routing, power (134.2 mW), ir, lvs, corners,
  parasitics, sdc, constrained, exceptions, goals (die 54,699 um2, BIST 2,570 cycles, move 1,220.5 cycles scaled to
  four lanes).

Own checks on the base database
-------------------------------

``make signoff-scripts FLOW_VARIANT=base``: 5 of 7 pass; the clock report fails at SS and FF on clock skew. Both
misses are listed in signoff/pending since (clock_skew_clk_slow, clock_skew_clk_fast), and a run of the report at SS
afterwards shows the miss as listed (``MISS``) and passes.

- Scan chains: 14,543 scan flops on 16 chains, at most 909 a chain, none off a chain, none ending on a synchronizer's
  first stage.
- Scan shift through every chain on 6_final.v: SCAN PASS (957 shift cycles at 10 ns, 236 s).
- Clock report with the SDC's OCV derates, extracted parasitics:

  .. code-block:: text

     slow: clk 344.4 ps insertion (limit 350), skew 92.0 ps (FAIL, limit 80); clk_axi 301.9 ps, skew 7.8 ps;
           macros 257.4 to 297.3 ps
     fast: clk 258.5 ps, skew 81.3 ps (FAIL); clk_axi 210.2 ps, skew 7.9 ps; macros 182.8 to 219.0 ps

  The earliest register is lane 1's ``accumulate_mode[1]`` (252.3 ps at SS), which flow/scripts/cts_skew.tcl clocks
  early on purpose, and the latest is ``u_mac.imag_addend_q[93]`` (344.4 ps), a register of clkbuf_leaf_179, the
  leaf that also has the worst clock slew at TT. The tree stage's estimate had read 64.8 ps (263.5 to 328.3 ps); with the
  extracted parasitics the early end is 11 ps earlier and the late end 16 ps later.
- Vt mix: SLVT 12.7%, LVT 18.6%, RVT 68.7% of 135,612 standard cells; core utilization 51.6%.
- Floorplan check and four-state simulation (XCHECK PASS) pass.

ECO with a placement estimate (repair only)
-------------------------------------------

To test the cause that the ECO log shows, a copy of the ECO's timing script with ``estimate_parasitics -placement``
ahead of ``read_spef``, stopped after the repair, ran on the same database with the same parasitics and shift-mode
result (variant eco_probe, build folder only). It started from the same -57.0 ps (so the read parasitics still
replace the estimate on every net), printed no EST-0027 and no RSZ-0075 warning, and its setup repair resized 470
cells (393 to a faster Vt), inserted 108 buffers, cloned 7 and swapped pins on 53, to +20.6 ps at its own estimate;
hold repair inserted 11 buffers (+5.1 ps). Trial-8's ECO had inserted 1 buffer to read +30.1 ps. The change is in
flow/scripts/eco_timing.tcl (commit 2e14f39); it was not routed or judged by the sign-off.

Test results
------------

On the routed base database's netlists (1_2_yosys.v and 6_final.v of the variant base): the sign-off's gatesim check
ran 20 of 20 runs, among them the BIST march over all 18 macros clean and with a stuck bit in each macro in turn
(each caught, 2,570 cycles), and the own scan shift ran through all 16 chains of 6_final.v (SCAN PASS). These are
results of the base database, not of a signed-off one.

Layout
------

final.png: the routed base database, one colour a unit (flow/scripts/picture.tcl).

Not run or not judged
---------------------

- The ECO's detailed routing, its final report and GDS, the routing repair (``make eco-route``), the views and a
  whole sign-off run on the variant eco_route: the ECO's timing step was stopped by hand at 22:46 while it waited
  for memory before routing, since its routing, the routing repair, the views and a whole sign-off run (about
  two and a half hours in trial-7) could not end in the time left. The ECO database of trial-8 was therefore
  not judged, and the committed views are still trial-7's.
- ``make signoff`` did not run as one command: ``make final``, ``make eco`` (stopped in its timing step), then
  ``make eco-timing`` again after the memory bar's fix, as described under ECO.
- The clock skew misses are not attempted yet.
