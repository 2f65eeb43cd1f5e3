Trial 7: accumulate-mode decode registered, ECO and routing repair in the flow
==============================================================================

Trial-7 rebuilt the block from synthesis with the sources of commit fd11e2e and then ran the ECO (``make eco``) and
the new routing repair (``make eco-route``, commit c78d3f8) on its routed database. Threads: 8 for synthesis to the
clock tree, 12 for routing and for the ECO. Stage times: synthesis 5 minutes, floorplan 1, placement 11, clock tree
and its repair 11, global routing 18, detailed routing 44 (peak 48.9 GB, 0 violations after the last pass), final
report and GDS 8; the ECO 89 minutes (sign-off parasitics of the base database 12, repair 20, three routing
attempts), the routing repair 30 minutes.

What changed against trial-6
----------------------------

- RTL (commit d8e85bc): lane's accumulate-mode decode is registered from stage 5 of the pipeline record, so the
  multiply-accumulate's base-mux select lines start at a flip-flop. Reason: trial-6's sign-off setup report, worst path
  -173.6 ps at SS from ``stage_op[6]`` through about 200 ps of decode and select buffering to
  ``u_mac.real_accumulator[99]`` (design review U6). The record shifts every cycle, so the register holds the decode of
  stage 6 in every cycle and reads MODE_ADD after reset, as before. The sign-off's bench (13 of 13), coverage and
  mutants checks passed on the changed RTL (``--only lock,design,bench,coverage,mutants``).
- Synthesis: the script of commit e4bb832 (state encoding held only on register outputs).
- Clock tree: clusters span at most 25 um instead of 40 (commit 5d77374).
- ECO and views: their parasitics runs of the sign-off command write folders of their own.
- Routing repair (flow/scripts/eco_route.tcl, mk/eco_route.mk): see ECO below.

Timing through the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - trial-6
     - trial-7
   * - after the clock tree and its repair (flow estimate, SS)
     - -47.1 ps, TNS -1.50 ns
     - +0.1 ps; hold +10.0 ps at FF
   * - global routing, after repair on the worst path
     - -160.7 ps
     - -65.7 ps (stage report -78.0 ps), from ``accumulate_mode[1]`` to ``u_mac.real_accumulator[91]``
   * - base database with the sign-off's parasitics (ECO, before)
     - not run
     - -86.0 ps, TNS -4.0 ns (689 endpoints); hold -5.3 ps
   * - after the ECO's repair (sign-off parasitics plus estimates of the changed nets)
     - not run
     - +4.5 ps setup, +5.2 ps hold

The worst path at global routing still runs through the base mux and the 100-bit adder, but now starts at the new
``accumulate_mode`` register, and an OA31 gate of the adder drives 28 fF with 126 ps of slew. The launch register's
clock arrives 50 ps after the capturing register's (18 ps given back by reconvergence pessimism removal).

ECO
---

``make eco ECO_THREADS=12`` inserted 114 delay buffers for shift-mode hold, upsized three clock drivers whose
registers read over 60 ps of clock slew at SS (80.8 to 89.8 ps: two leaves in lane 0 near the north macro row and a
level-6 buffer that drives one register directly), and repaired setup (344 cells resized, 1 buffer inserted, 6 gates cloned,
42 pin swaps) and hold. 7,269 cells were new or resized and 3,074 nets lost their wires. Detailed routing then stopped twice on DRT-1231 (a pin
without access point, on ``gram_half_0``'s SE and on an SI pin), each time after the named net lost its wires too;
the third attempt in the same session ran 64 iterations at 1,923 violations without a change and wrote the database
with them. The new routing repair read that database in a session of its own: the router found 13 violations and
ended at 0 in three iterations, and the variant eco_route's final report and GDS followed.

Own checks on eco_route
-----------------------

``make signoff-scripts FLOW_VARIANT=eco_route``: 7 of 7 pass.

- Scan chains: 14,543 scan flops on 16 chains, at most 909 a chain, none off a chain.
- Scan shift through every chain on 6_final.v: SCAN PASS (957 shift cycles at 10 ns, 170 s).
- Clock report with the SDC's OCV derates:

  .. code-block:: text

     slow: clk 328.8 ps insertion (limit 350), skew 52.7 ps; clk_axi 302.3 ps, skew 7.8 ps; macros 257.5 to 291.7 ps
     fast: clk 244.7 ps, skew 50.1 ps; clk_axi 209.7 ps, skew 7.9 ps; macros 183.9 to 213.7 ps

- Vt mix: SLVT 12.0%, LVT 18.7%, RVT 69.3% of 135,734 standard cells; core utilization 51.7%.
- Floorplan check and four-state simulation pass.

Views
-----

``make views-parasitics views`` wrote every view from eco_route with the sign-off's parasitics of it;
``make views-update`` copied the small views into views/. Their headers read "sources of commit ae21d79-modified",
a name given before the sources were committed; the sources they were written from are those of commit c78d3f8
(the routing repair and the ECO thread count included). ``make views-check``: views-ports
passes (75 items); views-wrapper passes setup with derates in func and bist, and fails hold at two inputs, where the
model reads 15.1 ps (s_axi_arvalid) and 15.4 ps (s_axi_rready) less slack than the block, against a tolerance of
15 ps. The model is the pessimistic side there.

Layout
------

final.png: the routed eco_route database, one colour a unit.

Sign-off
--------

``signoff run signoff/srp.toml -j 12 --record`` (30 minutes) on the variant eco_route, sources of commit c78d3f8
with the new views in the working tree (committed right after the run started), wrote runs/signoff.csv:

.. code-block:: text

   OPEN  slack        52 of 54 items passed, 1039 s
           fail setup/func/SS: -0.073283 ns, gen_lane[0].u_lane/accumulate_mode[0]$_SDFF_PP0_/QN
             to gen_lane[0].u_lane/u_mac.real_accumulator[91]$_SDFF_PP0_/D; 74 of 30915 endpoints miss, by 1.785 ns in all
           fail setup/bist/SS: the same path
   FAIL  drc          3 of 4 items passed, 1067 s
           fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
             at (73.16, 71.36) in srp_top, (73.16, 71.08) in srp_top
   OPEN  clocks       18 of 21 items passed, 1394 s
           fail slew/func/TT: 87.225 ps (at most 60), gen_lane[1].u_lane/gram_bank_1[0]$_SDFF_PP0_/CLK; 9 of 14543 pins over
   PASS  ir           2 of 2 items passed, 1441 s   (VSS 1.388%, 9.72 mV; VDD 0.782%, 5.47 mV)
   PASS  routing      6 of 6 items passed, 1760 s
   SIGNOFF FAIL srp (not signed off): 26 passed; failed: drc; open: slack, clocks; not applicable: frozen, antenna,
   levels, faults, record

- slack: hold meets in every mode and corner (worst +5.3 ps), shift included, and the output setup miss of trial-6 at
  scan_out[15] is gone. Setup misses by 73.3 ps at SS in func and bist on 74 endpoints, on the same path as at
  global routing: the ECO's own timing had read +4.5 ps after its repair, but the sign-off finds the path almost as
  the base database had it (-86.0 ps), with the adder gate ``_57612_`` (OA31x2) still driving 31 fF at 138 ps of slew.
  The ECO's repair therefore judged this path with estimates, not with the sign-off's parasitics; this is the next
  thing to change. The launch register's clock arrives 47 ps after the capturing register's.
- drc: two markers of M5.W.3, 2.5 um west of the trunk buffer clock_trunk_1 (75.71, 71.28), where the trunk net
  clock_trunk_net_0 arrives with the non-default rule clock_trunk (read from the database; the marked shapes were not). The trunk's
  non-default rule doubles the M5 width, an even multiple of the minimum, which the rule forbids. The deck judged
  114 of 570 windows, so trial-6's run may simply not have drawn this window. Not yet fixed: the trunk rule needs an
  odd multiple, which means a new clock tree stage.
- clocks: clock slew at TT misses on 9 pins (87.2 ps), worst at a register that the tree builder hung on a level-6
  buffer beside nine leaf buffers; upsizing that driver to BUFx16f in the ECO did not bring it under 60 ps.
- Passed: lock, design, bench (13 of 13), coverage, mutants, gatesim (20 of 20: the bench's workload, bist with a
  stuck bit in each macro, numeric, corners, axi, ordering and the reset runs on the synthesized and the final
  netlist), size (137,429 cells in synthesis; 124,540 without buffers and ties), equiv, rtl (6 of 6), structure,
  crossings, placement, macros, grid, routing, power (134.1 mW), ir, lvs, corners, parasitics, electrical, sdc,
  constrained, exceptions, rebuilt (9 of 9: the committed views equal those built), goals (die 54,699 um2, BIST
  2,570 cycles, move 1,220.5 cycles scaled to four lanes).

Not run or not judged
---------------------

- No second ECO round, and no rebuild with a trunk rule of odd M5 width.
- The build folder was not empty: trial-7 reused no stage (synthesis onward ran again, since the RTL changed), but the
  ECO and the routing repair ran as separate make commands (``make eco ECO_THREADS=12``, then ``make eco-route``,
  written after the ECO ended), not as one ``make signoff``.
