Runs
====

One row a run that decided something. Slack is setup at the slow corner in the flow's own view (ns), hold at the
fast corner; overflow is global routing's; area is the standard-cell area in um2. runs/signoff.csv is written by
``signoff run --record`` and holds the recorded run's main figures.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - trial-1
     - working tree before commit 116fd06 (lane before its Booth rework)
     - global placement
     - -0.80 at global placement (timing-driven estimate)
     - not read
     - not run
     - not run
     - not run
     - 28,916 (synthesis), 37,663 at floorplan with scan flops
   * - trial-2
     - commit 589d0e6 RTL, with each lane's macros spread over its share of the row
     - detailed placement
     - -0.036
     - -2.98
     - no violation at SS (fast corner not read)
     - not run
     - not run
     - 28,756 (synthesis)
   * - trial-3
     - commit c20e745 RTL (the same as 589d0e6), trial-2's placement
     - global routing; detailed routing stopped in its second pass
     - -0.0023 at global routing (both corners in one session)
     - -0.015
     - none after repair, 2,704 hold buffers in all (10 ps margin)
     - 0 at global routing
     - 70,199 after the first detailed routing pass
     - utilization 51.9% after the clock tree (cells and macros over the core)
   * - trial-3, second global routing
     - as trial-3, with per-layer adjustments of 0.55 on M2, 0.40 on M3, 0.25 on M4 and 0.15 above
     - global routing
     - -0.0042 at global routing (both corners in one session)
     - -0.022
     - none after repair
     - 0; M2 demand 546,916 against 819,211
     - not run
     - utilization 52.0% (cells and macros over the core)
   * - trial-3, detailed routing on the second global routing
     - as trial-3, second global routing
     - detailed routing, stopped at 60% of its second pass
     - not read
     - not read
     - not read
     - 0 at global routing
     - 53,600 after the first pass; 28,285 at 60% of the second
     - as above
   * - trial-4
     - commit f5b6e98 (RTL freeze), flow of commit 1560b6c
     - global routing; detailed routing stopped in its second pass
     - -0.0023 at global routing (both corners in one session)
     - -0.014
     - none after repair, 2,552 hold buffers in all (10 ps margin)
     - 0 at global routing
     - 54,890 after the first pass
     - utilization 52.2% after global routing (cells and macros over the core)
   * - trial-5
     - commit ef83c4a (two lanes), one site of detailed-placement padding
     - GDS and whole sign-off run: SIGNOFF FAIL at first (gatesim, rtl, structure, ir, slack, clocks, electrical,
       record), then SIGNOFF OPEN (rtl, ir, slack, clocks, electrical) after the bench and [[allow]] fixes
     - -0.020 at sign-off (SS, func and bist); -0.012 in the flow after global routing
     - -0.53 at sign-off (89 endpoints)
     - -0.0014 at FF in func, -0.0063 at FF in shift; 1,765 hold buffers in all (10 ps margin)
     - 0 at global routing
     - 0 after detailed routing; signoff drc and routing pass
     - 18,359 (138,115 cells), utilization 52.2%
   * - trial-5, ECO round 1
     - as trial-5, ``make eco`` (commit bceefea) on its routed database
     - GDS of the variant eco; signoff slack and electrical only
     - -0.0445 at sign-off (SS; delay cells from repair_design)
     - -0.75
     - +0.0004 at FF in func and in shift
     - not run
     - 0 after the ECO's detailed routing (signoff routing not run)
     - 215 cells moved, 2,661 nets routed again
   * - trial-5, ECO round 2
     - as trial-5, ``make eco`` with the dont-use list (commit 476c9f2), 12 threads
     - GDS of the variant eco; signoff slack, electrical and clocks only
     - -0.0020 at sign-off (SS, 2 endpoints)
     - -0.0026
     - met in every mode and corner
     - not run
     - 0 after the ECO's detailed routing (signoff routing not run)
     - 7,041 cells new or resized, 2,561 nets routed again
   * - trial-6
     - sources of commit 3535ae0: register names kept in synthesis, new power grid, fixed outline, reciprocal unit
       region, port buffers, new clock tree (runs/trial-6/record.rst)
     - GDS of the base variant and whole sign-off run: SIGNOFF FAIL (clocks, and electrical on a stale pending row
       alone), open slack and rebuilt; rtl and ir pass
     - -0.174 at sign-off (SS, func and bist); -0.161 in the flow after global routing
     - -18.9 at sign-off (794 endpoints)
     - -0.0056 at FF in func, -0.0152 at FF in shift
     - 0 at global routing
     - 0 after detailed routing; signoff drc and routing pass
     - 18,271 (138,150 cells), utilization 52.0%
   * - trial-7
     - sources of commit fd11e2e: accumulate-mode decode registered a stage earlier, 25 um clock clusters; then
       ``make eco`` and ``make eco-route`` (commit c78d3f8, runs/trial-7/record.rst)
     - GDS of the variant eco_route and whole sign-off run: SIGNOFF FAIL (drc, M5.W.3 on the clock trunk), open
       slack and clocks; rtl, ir, lvs, routing and rebuilt pass
     - -0.073 at sign-off (SS, func and bist); -0.066 in the flow after global routing, -0.086 on the base
       database with sign-off parasitics
     - -1.79 at sign-off (74 endpoints)
     - met in every mode and corner (+0.0053)
     - 0 at global routing
     - 0 after the routing repair; signoff drc fails on 2 markers, routing passes
     - 18,085 (135,734 cells), utilization 51.7%
   * - trial-8
     - sources of commit edd2166: clock trunk rule of three times the M5 to M7 width, a leaf of its own for each
       register on an inner tree net, early clock for the accumulate_mode registers, repair margins of 40 ps after
       the tree and 35 ps in the ECO; built from an empty build folder (runs/trial-8/record.rst)
     - GDS of the base variant and whole sign-off run on it (``-D variant=base --record``): SIGNOFF FAIL
       (electrical, 9 slew pins at FF; drc only on its stale pending row; rebuilt, no views built), open slack and
       clocks; the ECO repaired to its own estimate and was stopped before its detailed routing
     - -0.057 at sign-off (SS, func and bist); -0.043 in the flow after global routing
     - -1.38 at sign-off (128 endpoints)
     - -0.0101 at FF in shift, -0.0099 at FF in func (base database, before the ECO)
     - 0 at global routing
     - 0 after detailed routing; signoff drc finds no marker in its windows, routing passes
     - 18,070 (135,612 cells), utilization 51.6%
   * - trial-9
     - trial-8's base database (sources of commit edd2166); ``make eco`` (timing step and final report) and
       ``make eco-route`` with the ECO of commit 2e14f39 (placement estimate under the sign-off's parasitics), views
       and whole sign-off run (runs/trial-9/record.rst)
     - GDS of the variant eco_route and whole sign-off run on it (``--record``): SIGNOFF OPEN, 28 passed, slack
       open; own checks 7 of 7
     - -0.069 at sign-off (SS, func and bist); the ECO's own estimate read +0.021
     - -1.87 at sign-off (134 endpoints)
     - met in every mode and corner (+0.0051)
     - not run (the base's global routes)
     - 0 after the routing repair; signoff drc finds no marker in its windows, routing passes
     - 18,093, utilization 51.7%
   * - trial-10
     - trial-8's base database (sources of commit edd2166); ``make eco`` and ``make eco-route`` with the ECO of commit
       6de6511 (global-routing estimate, SLVT scan flops on failing paths, useful skew at 12 early leaves), views
       (runs/trial-10/record.rst)
     - GDS of the variant eco_route; sign-off ``--only`` parasitics, slack, electrical, clocks, routing, drc and lvs
       (slack open); own checks 6 of 7 (clk skew 82.2 ps at SS)
     - -0.013 at sign-off (SS, func and bist); the ECO's own estimate read +0.0015
     - -0.029 at sign-off (5 endpoints)
     - -0.000004 at FF in func, bist and shift (one scan input)
     - not run (the base's global routes)
     - 0 after the routing repair; signoff drc finds no marker in its windows, routing passes
     - 18,099 (135,878 cells), utilization 51.7%
   * - trial-11
     - trial-10's database (variant eco_route); the second ECO round ``make eco2`` and ``make eco2-route`` with the
       scripts of commit 1bafbf1 (sign-off's parasitics, placement estimate for changed nets, skew ceiling), views
       (runs/trial-11/record.rst)
     - GDS of the variant eco2_route and whole sign-off run on it: SIGNOFF OPEN, 28 passed, slack open; own checks
       6 of 7 (the clock report's only miss was the pending row of a skew that now passes, 75.8 ps)
     - -0.0007 at sign-off (SS, func and bist, one endpoint); the round's estimate read +0.0154
     - -0.0007 at sign-off (1 endpoint)
     - -0.0003 at FF in func, bist and shift (one scan input)
     - not run (the first round's global routes)
     - 0 (the round's own router, four passes); signoff drc finds no marker in its windows, routing passes
     - 18,100, utilization 51.7%
   * - trial-12
     - trial-11's database (variant eco2_route); the Vt stage ``make eco-vt-run`` of commit 4f97bfa (two capture
       leaves' delay buffers and one launch flop to RVT, judged with the sign-off's parasitics), views
       (runs/trial-12/record.rst)
     - GDS of the variant eco_vt and whole sign-off run on it (``--record``): **SIGNOFF PASS**, 29 passed; own
       checks 7 of 7
     - +0.0072 at sign-off (SS, func and bist); the stage's session read +0.0072
     - 0
     - +0.0021 at FF (func, bist and shift)
     - not run (no wire changed)
     - 0 (no wire changed); signoff drc finds no marker in its windows, routing passes
     - 18,100, utilization 51.7%
   * - release
     - clean clone of commit 98544ca (build inputs of d8519bd): ``make final eco eco-route eco2 eco2-route eco-vt``
       stage by stage, ``make signoff``, then ``make signoff-command SIGNOFF_ARGS=--release``
       (runs/release/record.rst)
     - GDS of the variant eco_vt and whole sign-off run with the release bars: **SIGNOFF PASS**, 30 passed (record included); own checks 7 of 7; every
       database equal to trials 8 to 12
     - +0.0072 at sign-off (SS, func and bist)
     - 0
     - +0.0021 at FF (func, bist and shift)
     - 0 at the base's global routing (the same usage as trial-8's, 26.49%)
     - 0 at the end of every stage's detailed routing, as in trials 8 to 11; signoff drc finds no marker in its
       windows, routing passes
     - 18,100, utilization 51.7%
   * - trial-13
     - commit 648ebd9: the RTL that repairs release 1.0's port and held-access faults (design review V1 to V4), the
       release's flow; ``make final`` from an empty build folder on a new machine, then ``make eco`` to ``make
       eco-metal`` stage by stage on the same build folder; a first base at commit fa07cd6 superseded
       (runs/trial-13/record.rst)
     - base: whole sign-off SIGNOFF FAIL (slack, clocks, rebuilt, record); ECO rounds up to eco_vt, each routed
       whole after DRT-1231; eco_vt: SIGNOFF FAIL on one routing marker (and the pending rows of checks that
       passed); metal ECO eco_metal: GDS, views and whole sign-off with ``--record``: **SIGNOFF PASS**, 29 passed; own checks 7
       of 7; release run with the release bars **SIGNOFF PASS**, 30 passed (release 1.1)
     - +0.0126 at sign-off on eco_vt and eco_metal (SS, func and bist); base -0.0346
     - 0 on eco_vt and eco_metal; base -0.317 (32 endpoints)
     - +0.0037 at SS in shift, +0.0046 at FF on eco_vt and eco_metal; base -0.0146 at FF in shift
     - 0 at global routing (usage 26.33%)
     - eco_vt: one routing marker at the sign-off (M4 spacing to a VDD via stack), 0 in the router's last pass;
       eco_metal: routing passes (0 violations); signoff drc finds no marker in its windows
     - 18,135 (sign-off's cell area), utilization 51.8%
