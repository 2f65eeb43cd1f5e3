Trial 11: a second ECO round with the sign-off's parasitics
==========================================================

Trial-11 ran a second round of the ECO (``make eco2-copy``, ``make eco2-shift-hold``, ``make eco2-timing``, ``make
eco2-final``, then ``make eco2-route``; mk/eco2.mk, the scripts of commit 1bafbf1) on trial-10's routed database
(variant eco_route, runs/trial-10/record.rst), with the sign-off's parasitics of that database, wrote the views of the
result (variant eco2_route), and ran the whole sign-off command and the own checks on it. The round's parasitics are
those of trial-10's ``signoff run --only parasitics,...`` on eco_route (the same command and database as ``make
eco2-parasitics``), copied by hand. Trial-10's first round was not run again: the first round's scripts were put back
to the behaviour that made trial-10's database (commit 373ad62), and its stamps were renewed by hand. Threads: 12 for
the round and its final report, 2 for each view session, 12 jobs for the sign-off run.

Why a second round
------------------

The first round repairs the base database while it times every net that it changes with an estimate, and trial-10's
repair read +1.5 ps of setup and +5.0 ps of hold where the sign-off read -13.4 and -0.004 ps. It also read a leaf that
it had split at 290.7 ps and delayed it, and that leaf's registers were the latest of the block at sign-off (334.7 ps,
clk skew 82.2 ps against 80). A second round on the routed result times every net that it does not change with the
sign-off's own parasitics. In it, the skew step (flow/scripts/eco_skew.tcl):

- takes out a delay buffer of the first round whose registers arrive later than 5 ps under the skew limit after the
  earliest register of clk (a ceiling of 252.4 + 80 - 5 = 327.4 ps here);
- delays a failing leaf as long as it stays under that ceiling, also above the latest register;
- leaves alone a leaf that it splits in the same session.

Attempts
--------

Two earlier starts of the round were stopped and are not results:

- Commit 373ad62 stopped in repair_design with RSZ-0074 (``Failed to build tree from global routes``) on the net of a
  first-round buffer, ``gen_lane[1].u_lane/rebuffer31201``, after EST-0026 (missing route to pin) on nine other nets:
  on the first round's routed database the global-routing estimate finds routes that miss pins. The round now
  estimates the nets that it changes from their placement (commit aa59c64).
- Commit aa59c64 removed clock_delay_2 (registers at 328.9 ps) and clock_delay_6 (334.7 ps), kept clkbuf_leaf_112
  (the capture of trial-10's worst endpoint) 1.1 ps above the first round's bar of 5 ps under the latest register,
  and its repair read one pin swap on that path as 21 ps of gain (-13.4 to +8.0 ps). It counted the LOCKED macros as
  new cells and rerouted 2,061 nets for 11 new cells. It was stopped in detailed routing, and the round now delays a
  leaf up to the ceiling and leaves the macros' nets alone (commit 1bafbf1).

The round (commit 1bafbf1)
--------------------------

From the log of ``make eco2-timing``:

- Before the edits, with the sign-off's parasitics: setup -13.4 ps (TNS -28.9 ps), hold -0.0 ps, as the sign-off read
  trial-10's database.
- 11 delay buffers for shift-mode hold on the 11 scan inputs under 5 ps at FF in shift mode; no clock leaf over 55 ps
  of slew; 18 endpoints under the 15 ps setup margin, one scan flop to SLVT.
- Skew: clock_delay_2 and clock_delay_6 removed; clkbuf_leaf_113 (capture -5.4 ps) and clkbuf_leaf_112 (-13.4 ps)
  delayed; clock_delay_0 (-2.4 ps, 313.0 ps) kept, since one more stage would pass the ceiling.

.. code-block:: text

   eco_skew: clk registers from 252.4 to 334.7 ps, ceiling 327.4 ps
   eco_skew: clock_delay_2 registers at 328.9 ps, over the ceiling, removed
   eco_skew: clock_delay_6 registers at 334.7 ps, over the ceiling, removed
   eco_skew: clkbuf_leaf_113_clock_trunk_net_2 capture -5.4 launch none hold 36.2 arrival 306.8 (latest 325.3) delayed
   eco_skew: clock_delay_0 capture -2.4 launch 49.4 hold 36.1 arrival 313.0 (latest 325.3) kept
   eco_skew: clkbuf_leaf_112_clock_trunk_net_2 capture -13.4 launch 72.4 hold 35.9 arrival 306.4 (latest 325.3) delayed
   eco_skew: 504 leaves, 2 delayed by one 15 ps stage

- The check that the step makes once a delay buffer is in read the leaves' arrival from before the buffer (306.8 and
  306.4 ps): the path iterator's arrivals are not brought up to date by the edit. The check therefore did not judge
  these two leaves; this is a listed weakness of commit 1bafbf1 (see Open).
- Setup repair started at -2.8 ps (lane 0's ``u_mac.real_accumulator[81]``) after the two delays, and read +8.0 ps
  after one pin swap and +15.4 ps after a second; it made no other change. Hold repair found nothing under 5 ps.
- 13 cells new or resized, 32 nets rerouted. Detailed routing 55 minutes in four passes over the whole block (105, 7,
  7 and 0 violations; peak 47.7 GB with swap); final report and GDS 12 minutes; ``make eco2-route`` took the database
  as routed.

With the sign-off's parasitics of the result (``make views-parasitics``), an OpenSTA session at SS with the func SDC
read setup -0.71 ps at ``u_mac.real_accumulator[91]`` (TNS -0.71 ps, one endpoint), and +7.9 ps at
``real_accumulator[81]``. ``real_accumulator[91]`` is captured on clock_delay_0, the leaf that the ceiling kept; its
path runs from ``accumulate_mode[0]`` through ``_57612_``, an OA31x2 that drives 26 fF over 84 um (117 ps of slew),
into an OR4x1 of 96 ps. The pin swaps that the repair counted as 8 to 11 ps of gain came from the placement estimate
of the nets that they touched: the platform's signal wire has 0.173 fF/um, while the sign-off's parasitics give that
84 um net 24.9 fF.

Sign-off
--------

``make signoff-command SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` (the whole command on the variant eco2_route, 58
minutes): SIGNOFF OPEN, 28 passed, slack open (it stood in signoff/pending). Its runs/signoff.csv was replaced by
trial-12's run.

.. code-block:: text

   OPEN  slack        49 of 54 items passed, 1320 s
           fail setup/func/SS: -0.000706 ns (at least 0), gen_lane[0].u_lane/accumulate_mode[0]$_SDFF_PP0_/QN
             to gen_lane[0].u_lane/u_mac.real_accumulator[91]$_SDFF_PP0_/D; 1 of 30915 endpoints miss
           fail hold/func/FF: -0.000289 ns (at least 0), gen_lane[0].u_lane/u_mac.real_accumulator[0]$_SDFF_PP0_/QN
             to gen_lane[0].u_lane/u_mac.real_accumulator[22]$_SDFF_PP0_/SI; 1 of 30913 endpoints miss
           fail setup/bist/SS, hold/bist/FF, hold/shift/FF: the same paths
   PASS  rebuilt 9/9, size, placement, structure, design, grid, equiv, bench 13/13, coverage, rtl, crossings,
         gatesim 20/20, lvs 7/7, electrical 19/19, parasitics, corners, drc 3/3 (114 of 570 windows), power, macros,
         mutants, ir, exceptions, constrained, clocks 21/21, sdc, routing 6/6, goals 5/5
   figures: cell_area_um2=18100 wire_length_um=9.5181e+05 power_mw=134.59 setup_slack_ns=-0.000706
            hold_slack_ns=-0.000289
   SIGNOFF OPEN srp (not signed off): 28 passed; open: slack

The hold miss is a scan input on clkbuf_leaf_112, which the skew step delayed: ``real_accumulator[22]`` is clocked
at 237.9 ps at FF, its chain neighbour ``real_accumulator[0]`` at 194.0 ps, and the wire from QN to SI carries no
cell. The round's hold repair had read at least 5.1 ps there with its estimate of the new clock net.

Own checks
----------

``make signoff-scripts FLOW_VARIANT=eco2_route``: 6 of 7 pass. The clock report at SS met its limits (clk insertion
328.2 ps, limit 350; clk skew 75.8 ps, limit 80, from ``accumulate_mode[1]`` at 252.4 ps to ``u_mac.real_product_q[90]``
under clkbuf_leaf_112's delay buffer; clk_axi 301.8 ps, skew 7.8 ps) and failed only because clock_skew_clk_slow
still stood in signoff/pending; the row is removed. At FF: clk 240.6 ps, skew 63.4 ps. Scan: 14,543 flops on 16
chains, at most 909 a chain, SCAN PASS on 6_final.v; SLVT 13.9%; floorplan check and four-state simulation pass.

``make views-check`` on the views of eco2_route: views-ports passes (75 items); views-wrapper misses its 15 ps hold
tolerance at s_axi_arvalid (125.8 ps through the model, 141.0 ps in the block) and s_axi_rready (82.8 against
98.3 ps), as in trial-10.

Sizing with the sign-off's parasitics (not in the flow)
-------------------------------------------------------

A session with the sign-off's SS parasitics showed that an OpenDB master swap keeps a net's read parasitics (the
84 um net kept its 24.9 fF), and that the upsizing of ``_57649_`` (OR4x1 to OR4x2) made trial-10's worst endpoint
worse (-13.4 to -18.1 ps), since the larger input pin slows the 117 ps edge further. A sizing loop judged that way
(larger drives of each combinational cell on the paths under 15 ps, kept when the endpoint gained 0.5 ps and neither
the worst nor the total negative slack fell) sized 18 cells on trial-10's database (worst -13.4 to -11.0 ps) and 11
on trial-11's (worst unchanged at -0.7 ps). It is not part of the flow. What does reach the sign-off unchanged is a
change of Vt flavour, which trial-12 uses.

Open
----

- The skew step's check after a delay buffer reads stale arrivals (see above); a slack query before it brings the
  timer up to date (``sta::worst_slack_cmd``), not yet committed.
- A round's detailed routing passes over the whole block however few nets change (55 minutes for 32 nets).
- The views-wrapper hold tolerance (signoff/pending views-wrapper).
