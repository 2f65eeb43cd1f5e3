Trial 10: the ECO with the global-routing estimate, SLVT flops and useful skew
==============================================================================

Trial-10 ran the ECO (``make eco-copy``, ``make eco-timing`` and ``make eco-final``, the steps of ``make eco`` but its
extraction and shift-mode session, whose inputs were unchanged) and the routing repair (``make eco-route``) on
trial-8's routed base database once more, with the ECO of commit 6de6511, wrote the views of the result, and ran the
own checks and part of the sign-off command's checks on it. The base database, its extraction and the shift-mode list
are trial-8's (sources of commit edd2166, runs/trial-8/record.rst), since their inputs did not change. Threads: 12 for
the ECO and the routing repair (the count in their logs; an earlier version of this record said 8), 2 for each of six
view sessions; the sign-off runs used 3 and 6 jobs.

Changes in the ECO
------------------

The ECO's script now differs from trial-9's in four ways (flow/scripts/eco_timing.tcl, flow/scripts/eco_skew.tcl):

- The repair times the nets that it changes with the global-routing estimate of the routed database instead of the
  placement estimate (commit eff157a, from trial-9's comparison of the estimates, design review U7).
- Scan flops that launch or capture a path under the 35 ps setup margin take the SLVT flavour of SDFHx1. The
  resizer never swaps them, since scan flops are excluded cells; at SS and 2 fF the SLVT flop's clock to output is
  50 ps against 61 ps in LVT, its setup time 26 against 29 ps (OpenSTA on the kit's Liberty).
- Useful skew: a leaf whose registers capture a failing path gets one more buffer of its driver's master when the
  paths that it launches to other leaves, the hold at its inputs and the latest register arrival leave room for
  15 ps. Trial-9's worst path was captured 54 ps before its launch, on a leaf at the early end of the tree.
- Cells that only change Vt flavour keep their site and wires, since the flavours differ in implant layers alone.
  In trial-9's probe 1,043 of the 1,227 resized cells were such swaps, and their nets were rerouted.

Three earlier starts of the same step were stopped and are not results:

- With the probe's script (commit eff157a), stopped before its repair, since the probe had already read -13.9 ps at
  that script's estimate.
- With the flop swap (commit 12df864), stopped in its repair: it swapped no flop, since OpenDB holds instance names
  with escaped brackets and the lookup by the timer's names found none (fixed in commit 32a419d).
- With the flop swap fixed (commit 32a419d): 914 flops swapped, and the repair stalled at -9.4 ps at its estimate on
  ``u_mac.imag_accumulator[67]`` (2,816 nets rerouted). It was stopped in detailed routing, since a result under
  zero at the estimate would not sign off, and the skew step was added (commit 6de6511).

Stage times
-----------

The ECO's timing step 120 minutes: global routing of the routed database and the estimate about 8 minutes, edits
and repair about 17, detailed routing 50 minutes to a DRT-1231 in its second pass, then 53 minutes for the second
attempt's four passes (12,453, 1,030, 812 and 522 violations; peak 47.8 GB with swap beside it). Final report and
GDS 12 minutes, the routing repair 71 minutes (its router 59, final report and GDS 11), the views' parasitics
16 minutes, the views 6. The whole sign-off command was not run (see Not run).

ECO
---

From the log of ``make eco-timing``:

- 100 delay buffers for shift-mode hold on 66 register inputs (trial-8's shift-mode list), and the three clock
  leaves over 55 ps of slew split as in trial-9.
- Before the edits, at the global-routing estimate with the sign-off's parasitics: setup -57.0 ps (TNS -1.38 ns),
  hold -9.8 ps, as the sign-off read trial-8's base database.
- repair_design buffered 3 nets for slew. 889 endpoints lay under the 35 ps margin, and 914 scan flops on their
  paths took the SLVT flavour.
- Useful skew: 12 of 504 leaves got a delay buffer, among them clkbuf_leaf_198 (its registers captured at
  -49.6 ps, launched at +60.6 ps to other leaves, hold +27.6 ps, arrival 297.7 against the latest 324.6 ps) and the
  split leaf clock_split_0 (-45.5 ps). 23 leaves with failing captures were kept: 16 arrive within 20 ps of the
  latest register, 3 launch paths with too little room, 1 has too little hold, and 3 also clock a macro or a clock
  gate. Some of the lines:

.. code-block:: text

   eco_skew: clkbuf_leaf_198_clock_trunk_net_2 capture -49.6 launch 60.6 hold 27.6 arrival 297.7 (latest 324.6) delayed
   eco_skew: clock_split_0 capture -45.5 launch 99.8 hold 61.0 arrival 288.3 (latest 324.6) delayed
   eco_skew: clkbuf_leaf_197_clock_trunk_net_2 capture -36.9 launch 10.8 hold 36.2 arrival 295.7 (latest 324.6) kept
   eco_skew: clkbuf_leaf_113_clock_trunk_net_2 capture -31.1 launch none hold 36.1 arrival 306.6 (latest 324.6) kept
   eco_skew: 504 leaves, 12 delayed by one 15 ps stage

- With the flops and the skew, the repair started at -41.6 ps with 591 endpoints under the margin (against
  -57.0 ps and 889 in trial-9's probe). Setup repair resized 837 cells (681 to a faster Vt), inserted 112 buffers
  (2 to split loads), cloned 9 and swapped pins on 99, and stopped at +1.5 ps (RSZ-0062, short of the margin, on
  lane 0's ``u_mac.imag_accumulator[67]``); hold repair inserted 27 buffers (+5.0 ps).
- 1,498 cells changed only Vt flavour and kept their wires; 7,191 cells were new or resized, and 2,780 nets lost
  their wires (4,882 in trial-9's probe).
- Detailed routing: 11,933 violations after the first pass and 515 after the second, where the router stopped with
  DRT-1231 on ``gen_lane[0].u_lane/v_file[3][13]``'s SI pin, a net that the ECO had not touched. The script
  destroyed that net's wires and ran the router again for four passes, which ended at 522 violations; the
  routing repair stage then took the database (see below).

Sign-off on the ECO's database
------------------------------

``signoff run signoff/srp.toml --only parasitics,slack,electrical,clocks -D variant=eco -j 3 --out
build/signoff/eco-t10`` on the ECO's routed database (522 routing violations left, before the routing repair):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        49 of 54 items passed
           fail setup/func/SS: -0.013429 ns, gen_lane[0].u_lane/accumulate_mode[0]$_SDFF_PP0_/QN
             to gen_lane[0].u_lane/u_mac.real_accumulator[81]$_SDFF_PP0_/D; 5 of 30915 endpoints miss, by 0.02904 ns
           fail setup/bist/SS: the same path; 5 of 30425 endpoints
           fail hold/func/FF: -6e-06 ns, gen_lane[0].u_lane/u_mac.imag_accumulator[53]$_SDFF_PP0_/QN
             to gen_lane[0].u_lane/u_mac.imag_accumulator[54]$_SDFF_PP0_/SI; 1 of 30913 endpoints
           fail hold/bist/FF, hold/shift/FF: the same path
   PASS  clocks       21 of 21 items passed
   figures: period_ns=1 setup_slack_ns=-0.013429 hold_slack_ns=-6e-06
   SIGNOFF PARTIAL srp (not signed off): 3 passed; open: slack

Setup moved from -68.8 ps (trial-9) to -13.4 ps, and the worst endpoints are no longer real_product_q to
real_accumulator. The worst path now starts at lane 0's ``accumulate_mode[0]``, whose clock the tree gives early
(clock_skew_0, 268.7 ps at its register), and ends at ``u_mac.real_accumulator[81]`` on clkbuf_leaf_112 (258.4 ps
with the early derate): the skew step kept that leaf because its latest register arrived at 305.9 ps, within
20 ps of the latest register of the block (324.6 ps), and the step held a 5 ps margin under the latest. The
repair had read +1.5 ps at its estimate, so the global-routing estimate was about 15 ps optimistic on this path.

Hold at FF misses by 0.006 ps on one scan input: ``imag_accumulator[54]`` is clocked by clock_delay_6, the delay
buffer that the skew step put under the split leaf clock_split_1, while its chain neighbour ``imag_accumulator[53]``
sits on clkbuf_leaf_178. The ECO's hold repair had read at least +5.0 ps everywhere with its 5 ps margin, and the
next endpoints of the func FF hold report read 1.2, 2.1 and 3.2 ps, so hold lost up to 5 ps from the estimate to
the sign-off's parasitics.

Routing repair
--------------

``make eco-route`` took the ECO's database, since its routing had ended at 522 violations (the step takes a
database as routed only when the ECO's own router ended at none, commit 515b658). Its router re-routed the whole
block in its first pass (30 minutes, 16 violations), kept 16 after the second (27 minutes) and third (47 seconds),
and ended at 0 after the fourth (47 seconds); peak 45.8 GB. The antenna check and fill followed in the same session.
The long first passes over a whole block, against 4 and 2 minutes for the ECO's own third and fourth passes after
its DRT-1231, are why the ECO's second attempt now runs up to eleven passes (committed after this run, not run yet).

Sign-off on the variant eco_route
---------------------------------

``signoff run signoff/srp.toml --only parasitics,slack,electrical,clocks,routing,drc,lvs -D variant=eco_route -j 6
--out build/signoff/eco_route-t10``, beside the views' steps and the own checks. The whole command was not run
(see Not run).

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  slack        49 of 54 items passed
           fail setup/func/SS: -0.013398 ns, gen_lane[0].u_lane/accumulate_mode[0]$_SDFF_PP0_/QN
             to gen_lane[0].u_lane/u_mac.real_accumulator[81]$_SDFF_PP0_/D; 5 of 30915 endpoints miss, by 0.02888 ns
           fail setup/bist/SS: the same path; 5 of 30425 endpoints
           fail hold/func/FF: -4e-06 ns, gen_lane[0].u_lane/u_mac.imag_accumulator[53]$_SDFF_PP0_/QN
             to gen_lane[0].u_lane/u_mac.imag_accumulator[54]$_SDFF_PP0_/SI; 1 of 30913 endpoints
           fail hold/bist/FF, hold/shift/FF: the same path
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed (the deck ran on 114 of the die's 570 windows; 201,755 markers lie in
                      16 rules that stock blocks break too, and are not judged)
   PASS  clocks       21 of 21 items passed
   figures: wire_length_um=9.5179e+05 period_ns=1 setup_slack_ns=-0.013398 hold_slack_ns=-4e-06
   SIGNOFF PARTIAL srp (not signed off): 6 passed; open: slack

The routing repair left the timing as the ECO's database had it (setup -13.4 ps, hold -0.004 ps against -0.006).

Own checks on the variant eco_route
-----------------------------------

``make signoff-scripts FLOW_VARIANT=eco_route``: 6 of 7 pass. The clock report at SS fails on skew:

.. code-block:: text

   slow: clk 334.7 ps insertion (limit 350), skew 82.2 ps (limit 80), from gen_lane[1].u_lane/accumulate_mode[1]
         (252.4 ps) to gen_lane[0].u_lane/u_mac.imag_addend_q[93]; clk_axi 301.8 ps, skew 7.8 ps;
         macros 257.9 to 297.9 ps
   fast: clk 247.0 ps, skew 69.8 ps; clk_axi 210.1 ps, skew 7.9 ps; macros 183.3 to 219.4 ps

``imag_addend_q[93]`` is one of the five registers that the ECO moves from clkbuf_leaf_179 to the split leaf
clock_split_1, and the skew step then delayed that leaf: it read clock_split_1's registers at 290.7 ps in the ECO's
session, against the latest register's 324.6 ps, while at sign-off they are the latest of the block. How the
session timed the split leaf's new net was not examined; a leaf split in the same session is now left out of the
step (committed after this run). Trial-9's database read 72.4 ps with the same split and no delay buffer.

- Scan chains: 14,543 scan flops on 16 chains, at most 909 a chain, every scan flop on a chain. Scan shift through
  every chain on 6_final.v: SCAN PASS.
- Vt mix: SLVT 13.9% of the standard cells (13.0% in trial-9, the 914 flops and the repair's swaps); core
  utilization 51.7%. Floorplan check and four-state simulation pass.

Views
-----

``make views-parasitics``, ``make -j6 views VIEWS_THREADS=2`` and ``make views-update`` wrote the views from the
variant eco_route (headers: sources of commit 6de6511), committed after this run. The sign-off's rebuilt check did
not run on them. ``make views-check``: views-ports passes (75 items); views-wrapper fails on hold at the same two
AXI inputs as before, s_axi_arvalid 125.8 ps through the model against 140.9 ps in the block (15.1 ps apart) and
s_axi_rready 82.8 against 98.2 ps (15.4 ps apart), against a tolerance of 15 ps; setup through the models has no
negative slack.

Test results
------------

On 6_final.v of the variant eco_route: the own scan shift ran through all 16 chains (SCAN PASS). The sign-off's
gatesim check (the BIST march over all 18 macros, clean and with a stuck bit in each) was not run on this netlist.

Layout
------

final.png: the routed database of the variant eco_route, one colour a unit (flow/scripts/picture.tcl).

Probe of the changed ECO
------------------------

The ECO of commit cd67a16 (see Changes after this run) ran on the same base database as the variant eco_probe3 (6
threads, beside the sign-off run) up to its repaired and legalized database, and was stopped while it waited for
memory to route. The skew step delayed 16 leaves, among them clkbuf_leaf_112, and left the split leaves alone, so
clock_split_0 (registers capturing at -45.5 ps, which trial-10 had delayed) kept its clock. The repair started at
-45.5 ps on ``u_mac.imag_accumulator[67]``, a register of clock_split_0, and stalled at -9.4 ps there (RSZ-0062);
hold repair with the 10 ps margin inserted 442 buffers (27 in trial-10) and read +10.0 ps, and setup stayed at
-9.4 ps. So leaving the split leaves out costs setup at the estimate (-9.4 against +1.5 ps). Their arrival needs
to be read correctly in the session, so that they can be delayed within the skew limit; that is not done yet.

A short session on the same database (the ECO's script up to its leaf split, then ``report_net``) showed
clock_split_net_1 with no wire capacitance (``Wire capacitance: 0.00``) right after the split, and its register
``u_mac.imag_accumulator[59]`` at 320.4 ps; the skew step, after repair_design and the flop swap, read that leaf at
290.7 ps. What changes the arrival in between was not found in the time left.

Changes after this run
----------------------

Committed after this run and not yet run: the ECO's hold margin is 10 ps (mk/eco.mk), the skew step delays leaves
up to the latest register arrival and leaves alone the leaves split in the same session
(flow/scripts/eco_skew.tcl), and the ECO's second routing attempt after a DRT-1231 runs up to eleven passes
instead of four (flow/scripts/eco_timing.tcl).

Not run or not judged
---------------------

- The whole sign-off command: its time (73 minutes in trial-9) did not fit after the routing repair and the views
  within the session. Only the checks listed above ran on trial-10's database; lock, design, bench, coverage,
  mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, corners,
  sdc, constrained, exceptions, goals and rebuilt did not. runs/signoff.csv is still trial-9's.
- ``make signoff`` as one command from an empty build folder: trial-8's base database, its extraction and its
  shift-mode list were reused (their inputs were unchanged).
- No release run: setup and hold miss.
