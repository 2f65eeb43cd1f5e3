Trial 9: the ECO with a placement estimate, routed and signed off
=================================================================

Trial-9 ran the ECO (``make eco``: its timing step, final report and GDS) and the routing repair (``make eco-route``)
on trial-8's routed base database, wrote the views of the result, and ran the whole sign-off command on the
variant eco_route. The base database is trial-8's (sources of commit edd2166, runs/trial-8/record.rst); the ECO's
script is that of commit 2e14f39, which sets a placement estimate before it reads the sign-off's parasitics
(design review U7). Threads: 12 for the ECO and the routing repair, 2 for each of six view sessions, 10 for the
sign-off run.

Stage times
-----------

The ECO's timing step 71 minutes (shift-mode hold buffers from trial-8's shift-mode session, since that result and
the parasitics of the base database were unchanged; repair, legalization and incremental global routing about 17
minutes; detailed routing 55 minutes, 6,804 violations after the first pass, 0 after the fifth, peak 47.7 GB with
swap beside it), final report and GDS 10 minutes, the routing repair 74 minutes (its router found 12 violations in
the database that the ECO's session had left at 0, and ended at 0 after three passes), the views' parasitics 19
minutes, the views 6 minutes, the whole sign-off run 73 minutes.

ECO
---

From the log of ``make eco-timing`` (flow/scripts/eco_timing.tcl, commit 2e14f39):

- 100 delay buffers for shift-mode hold on 66 register inputs (the shift-mode session's list of trial-8).
- Clock leaves: the three leaves whose registers read over 55 ps of clock slew at SS were split, as in trial-8
  (clkbuf_leaf_176, 15 of 30 registers moved; clkbuf_leaf_179, 5 of 10; clkbuf_leaf_175, 15 of 30).
- repair_design buffered 3 nets for slew; setup repair resized 470 cells (393 to a faster Vt), inserted 108
  buffers, cloned 7 and swapped pins on 53, and stopped at +20.6 ps, short of its 35 ps margin (RSZ-0062); hold
  repair inserted 11 buffers (+5.1 ps). No EST-0027 or RSZ-0075 warning. 7,478 cells were new or resized and
  3,487 nets lost their wires.

The ECO's figures, read before and after its repair (the estimate of its own session):

.. code-block:: text

   before: setup -57.0 ps, TNS -1.38 ns; hold -9.8 ps        (trial-8's base database, sign-off's parasitics)
   after:  setup +20.6 ps, hold +5.1 ps; 142,688 instances, utilization 51.7%

Sign-off on the ECO's database
------------------------------

``signoff run signoff/srp.toml --only parasitics,slack,electrical,clocks -D variant=eco -j 3 --out
build/signoff/eco-t9`` on the ECO's routed database (before the routing repair):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed   fail pending/*: nothing fails under the pending row srp:electrical
   OPEN  slack        52 of 54 items passed
           fail setup/func/SS: -0.068848 ns, gen_lane[0].u_lane/u_mac.real_product_q[2]$_SDFF_PP0_/QN
             to gen_lane[0].u_lane/u_mac.real_accumulator[97]$_SDFF_PP0_/D; 134 of 30915 endpoints miss, by 1.857 ns
           fail setup/bist/SS: the same path
   FAIL  clocks       21 of 22 items passed   fail pending/*: nothing fails under the pending row srp:clocks
   figures: period_ns=1 setup_slack_ns=-0.068848 hold_slack_ns=0.005106

So the ECO closed hold (+5.1 ps), data slew and clock slew, and the pending rows of electrical and clocks were
removed (commit 0dd04f9). Setup is 11.8 ps worse than on the base database, on the same path, whose cells are
unchanged but for the gate that the path takes from ``place27393`` (``_57461_`` OR2x2 instead of ``_57460_``
AND2x2) and 2.6 fF more load on ``_57997_``.

Why the ECO read +20.6 ps
-------------------------

``make estimate-compare`` (flow/scripts/estimate_compare.tcl and scripts/estimate_compare.py, committed after this
run) timed every register input of the base database (the ECO's own input) several ways:
with the placement estimate alone, with the sign-off's SS parasitics, and with the estimate that
``estimate_parasitics -global_routing`` gives on the routed database after ``global_route`` (which routed no net
there, since every net has its wires: "Routed nets: 0"; how the estimate then models the wired nets was not read
in the tool's source, only its slacks were compared).
Sorted by the sign-off parasitics' slack, the estimates read against them (slack by the estimate less slack by the
sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - estimate
     - 100 worst endpoints, mean (10% to 90%)
     - 1,000 worst, mean
     - real_accumulator[97]
   * - placement
     - +48.7 ps (+4.8 to +81.1)
     - +41.0 ps
     - +27.6 ps (sign-off's parasitics: -57.0 ps)
   * - placement, wire capacitance 1.8 times
     - -104.9 ps
     - -103.8 ps
     - -152.4 ps
   * - placement, wire resistance 1.3 and capacitance 1.5 times
     - -77.2 ps
     - -68.1 ps
     - -131.6 ps
   * - global routing (``-global_routing``) on the routed database
     - +7.3 ps (-8.2 to +22.2)
     - -4.2 ps
     - -41.5 ps

The summary that ``make estimate-compare`` printed (endpoint names shortened):

.. code-block:: text

   sign-off parasitics: 45480 endpoints, worst -57.0 ps, real_accumulator[97] -57.0 ps
   placement: 100 worst: mean +48.7 ps (+4.8 to +81.1); 1000 worst: mean +41.0 ps (+14.3 to +64.4);
       real_accumulator[97] 27.6 ps
   placement_c1.8: 100 worst: mean -104.9 ps (-152.6 to -55.9); 1000 worst: mean -103.8 ps (-153.3 to -58.6);
       real_accumulator[97] -152.4 ps
   placement_r1.3_c1.5: 100 worst: mean -77.2 ps (-133.9 to -29.4); 1000 worst: mean -68.1 ps (-121.3 to -30.9);
       real_accumulator[97] -131.6 ps
   global_routing: 100 worst: mean +7.3 ps (-8.2 to +22.2); 1000 worst: mean -4.2 ps (-22.5 to +14.8);
       real_accumulator[97] -41.5 ps

On the worst path (path_placement.rpt and path_signoff.rpt of the same run) the placement estimate gives
place27393's net 18.8 fF where the extraction has 32.0, and the adder gate _57612_'s net 15.7 fF where it has 26.1.
A net that the repair changes is timed with the estimate from then on, so the repair counted about 40 ps of slack
on the worst endpoints that the routed database does not have. Scaling the estimate's wires uniformly does not
correct it: the error is net by net, and the scaled estimates are pessimistic by 68 to 105 ps on the same
endpoints. The global-routing estimate on the routed database is within 8 ps on average on the 100 worst endpoints.

Sign-off on the variant eco_route
---------------------------------

``make signoff-command SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` (``signoff run signoff/srp.toml -j 10 --record``)
after ``make views-parasitics``, ``make -j6 views VIEWS_THREADS=2`` and ``make views-update``; it wrote
runs/signoff.csv.

.. code-block:: text

   PASS  lock, rebuilt (9 of 9), size, structure, placement, design, grid, equiv, bench (13 of 13), coverage,
         lvs, rtl (6 of 6), gatesim (20 of 20), crossings, macros, parasitics, electrical (19 of 19), corners,
         drc (3 of 3; the deck ran on 114 of the die's 570 windows), power, mutants (8 survivors listed),
         exceptions, constrained, clocks (21 of 21), sdc, ir (2 of 2), routing (6 of 6), goals (5 of 5)
   OPEN  slack        52 of 54 items passed, 2388 s
           fail setup/func/SS: -0.068814 ns (at least 0), gen_lane[0].u_lane/u_mac.real_product_q[2]$_SDFF_PP0_/QN
             to gen_lane[0].u_lane/u_mac.real_accumulator[97]$_SDFF_PP0_/D; 134 of 30915 endpoints miss, by 1.866 ns in all
           fail setup/bist/SS: the same path; 134 of 30425 endpoints
   figures: power_mw=134.27 setup_slack_ns=-0.068814 hold_slack_ns=0.005106 die_area_um2=54699
            cell_area_um2=18093 wire_length_um=9.5192e+05 synth_cells=1.3743e+05 move_cycles_at_four_lanes=1220.5
   SIGNOFF OPEN srp (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults,
   record

- slack: the only open check, with the pending row srp:slack. Hold passes in every mode and corner (+5.1 ps at
  the worst). The routing repair's session left the setup figure within 0.1 ps of the variant eco's.
- ir: static drop 1.39% on VSS (9.72 mV) and 0.78% on VDD (5.47 mV) against 2%, at 134.27 mW (power check).
- drc: no marker in the deck's windows; 201,768 markers lie in 16 rules that the command does not judge, since stock
  blocks break them too.
- electrical and clocks pass with no pending row: the ECO's slew buffers and its split of three clock leaves closed
  trial-8's data slew at FF (9 pins) and clock slew at TT (9 pins).

Own checks on the variant eco_route
-----------------------------------

``make signoff-scripts FLOW_VARIANT=eco_route``: scan chains, scan shift, Vt mix, floorplan and four-state
simulation passed; both clock reports failed only because the clock-skew rows were still listed in signoff/pending
while the skew passed, and after those rows were removed ``make signoff-clock-slow signoff-clock-fast
FLOW_VARIANT=eco_route`` passed (4 of 4 items each), so all seven own checks pass on this database.

.. code-block:: text

   slow: clk 324.8 ps insertion (limit 350), skew 72.4 ps (limit 80); clk_axi 301.8 ps, skew 7.8 ps;
         macros 257.8 to 297.5 ps
   fast: clk 239.7 ps, skew 62.5 ps; clk_axi 210.1 ps, skew 7.9 ps; macros 183.2 to 219.2 ps

The late end came in from 344.4 ps (trial-8's base database) to 324.8 ps with the split of clkbuf_leaf_179, whose
registers had been the latest; the early end is still lane 1's ``accumulate_mode[1]`` (252.4 ps), the register that
flow/scripts/cts_skew.tcl clocks early (design review U9).

- Scan chains: 16 chains, every scan flop on a chain. Scan shift through every chain on 6_final.v: SCAN PASS.

Views
-----

``make views`` wrote the views from the variant eco_route and the sign-off's parasitics of it; ``make views-update``
copied the small ones to views/ (commit 852bf61), and the sign-off's rebuilt check passed on them (9 of 9).
``make views-check``: views-ports passes (75 items); views-wrapper fails on hold at two AXI inputs, as in trial-7:
s_axi_arvalid reads 126.1 ps through the model against 141.2 ps in the block (15.1 ps apart) and s_axi_rready
82.3 against 97.8 ps (15.5 ps apart), against a tolerance of 15 ps; the model is the pessimistic side. Setup
through the models has no negative slack in func and bist.

Probe: the ECO with the global-routing estimate
----------------------------------------------

The ECO's timing script with the global-routing estimate in place of the placement estimate (a copy in the build
folder; its code is that of flow/scripts/eco_timing.tcl as of commit eff157a, comments aside) ran on the same
base database, parasitics and shift-mode list, as the variant eco_probe2 on 8 threads:

- First attempt: the session crashed (SIGSEGV in the detailed placer's legal position, ``pointOffMacro``) at the
  first shift-hold buffer, since the placer's grid was not built; ``check_placement`` before the repair builds it.
- Second attempt: the repair ran, and the incremental global routing of the changed nets then stopped with
  GRT-0116 (congestion); ``-allow_congestion`` on ``global_route -end_incremental`` lets the step go on to
  detailed routing, whose violation count then decides.
- Third attempt: from the same -57.0 ps, setup repair resized 1,227 cells (1,043 to a faster Vt), inserted 118
  buffers (2 to split loads), cloned 9 and swapped pins on 96, and stopped at -13.9 ps (RSZ-0062; 49 endpoints
  under the 35 ps margin); hold repair inserted 11 buffers (+5.1 ps). 8,128 cells were new or resized and 4,882
  nets lost their wires. Since this estimate tracks the sign-off's parasitics on the worst endpoints (within 8 ps
  on average), the repair's -13.9 ps is a closer guess at the routed result than trial-9's +20.6 ps, but it was not
  routed to the end: its detailed routing was stopped by hand 14 minutes into its first pass (30%, 2,892
  violations), so that the work could land within the session. No sign-off run has judged it.

The change is committed in flow/scripts/eco_timing.tcl, so that the next ``make eco`` runs it.

Test results
------------

On the netlists of the variant eco_route: the sign-off's gatesim check ran 20 of 20 runs on the synthesized and the
final netlist, among them the BIST march over all 18 macros clean and with a stuck bit in each macro in turn; the
own scan shift ran through all 16 chains of 6_final.v (SCAN PASS). The database is not signed off, since setup
misses.

Layout
------

final.png: the routed database of the variant eco_route, one colour a unit (flow/scripts/picture.tcl).

Not run or not judged
---------------------

- ``make signoff`` did not run as one command from an empty build folder: trial-8's base database was reused, and
  ``make eco-timing``, ``make eco-final``, ``make eco-route``, ``make views-parasitics``, ``make views``,
  ``make views-update`` and ``make signoff-command`` ran one after the other. The ECO's parasitics and shift-mode
  steps were not run again: the base database, its extraction and the shift-mode list were trial-8's.
- No release run: setup misses.
- The probe's detailed routing, final report and sign-off (see Probe).
