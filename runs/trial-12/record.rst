Trial 12: the Vt stage with the sign-off's parasitics
=====================================================

Trial-12 ran the Vt stage (``make eco-vt-run``, flow/scripts/eco_vt.tcl of commit 4f97bfa; mk/eco_vt.mk) on
trial-11's routed database (variant eco2_route, runs/trial-11/record.rst), wrote the views of the result (variant
eco_vt), and ran the whole sign-off command and the own checks on it. The stage's parasitics are those of ``make
views-parasitics`` on eco2_route (the same command and database as ``make eco-vt-parasitics``), copied by hand; the
stage's stamp was written by hand after trial-11's stamps. Threads: 4 for the stage and its final report (the
stage's result does not depend on them), 2 for each view session, 12 jobs for the sign-off run.

Why a Vt stage
--------------

Trial-11's whole sign-off missed setup by 0.71 ps at one endpoint and hold by 0.29 ps at one scan input, while its
round's resizer had read both met: any cell or net that the resizer touches is timed from then on with its estimate,
which read a pin swap as 8 to 11 ps of gain. A Vt flavour shares the cell's layout, so a change of flavour moves no
cell and no wire, the sign-off's parasitics of the database stay exact, and each change can be judged as the sign-off
will judge it. A session with those parasitics (OpenSTA at SS with the func SDC) had matched trial-11's sign-off to
the picosecond (-0.71 ps).

The stage
---------

For each setup endpoint under 5 ps, the combinational cells of its worst path try faster flavours, and then the
buffer that drives its register's clock pin tries slower ones (useful skew), while its latest register stays 5 ps
under the 80 ps clk skew limit after the earliest register. For each hold endpoint under 2 ps, the launching register
and then the path's cells try slower flavours. A change stays only when its endpoint gains and neither the worst nor
the total negative slack of the other side, nor of its own, falls (flow/scripts/eco_vt.tcl). From the stage's log:

.. code-block:: text

   6_1_ECO_VT_BEFORE: worst slack max -0.7, worst slack min -0.3
   eco_vt: earliest clk register 252.4 ps, leaves up to 327.4 ps
   eco_vt: 2 endpoints under 5 ps
   eco_vt: clock_delay_0 BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_R, gen_lane[0].u_lane/u_mac.real_accumulator[91]$_SDFF_PP0_/D 9.36 ps
   eco_vt: clock_delay_3 BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_R, gen_lane[0].u_lane/u_mac.real_accumulator[97]$_SDFF_PP0_/D 15.06 ps
   eco_vt: 0 data cells to a faster flavour, 2 clock leaves to a slower one
   eco_vt: 1 hold endpoints under 2 ps
   eco_vt: gen_lane\[0\].u_lane/u_mac.real_accumulator\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, hold at gen_lane[0].u_lane/u_mac.real_accumulator[22]$_SDFF_PP0_/SI 7.81 ps
   6_1_ECO_VT_AFTER: worst slack max 7.2, worst slack min 2.1

The data paths of both failing setup endpoints were SLVT throughout, so only their capture leaves changed: two delay
buffers of the first round went from SLVT to RVT. The stage took 5 minutes, its final report and GDS 13.

Sign-off
--------

The pending rows srp:slack and clock_skew_clk_slow were removed first (commit c48829e): the sign-off fails a row under
which nothing fails, and reads the list when a run starts, so a run begun with them (16:34) was stopped after four
minutes and started again. ``make signoff-command SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` on the variant eco_vt, 58
minutes, wrote runs/signoff.csv:

.. code-block:: text

   PASS  lock 2/2, rebuilt 9/9, size 2/2, design 14/14, placement 4/4, structure 7/7, grid 7/7, equiv 6/6,
         bench 13/13, coverage 10/10, rtl 6/6, gatesim 20/20, crossings 8/8, lvs 7/7, power 3/3, drc 3/3,
         macros 15/15, mutants 2/2, parasitics 3/3, electrical 19/19
   PASS  slack        54 of 54 items passed, 2005 s
   PASS  corners 14/14, ir 2/2, exceptions 3/3, constrained 26/26, clocks 21/21, sdc 29/29, routing 6/6, goals 5/5
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=2 bench_move_cycles=2441 bench_cycles=1.5597e+05 bench_bist_cycles=2570
            synth_cells=1.3743e+05 die_area_um2=54699 core_area_um2=52643 cell_area_um2=18100
            wire_length_um=9.5181e+05 power_mw=134.59 period_ns=1 setup_slack_ns=0.007247 hold_slack_ns=0.00213
            timed_endpoints=1.0716e+05 exceptions=20 excepted_endpoints=12 max_delays_ns=3
            move_cycles_at_four_lanes=1220.5
   SIGNOFF PASS srp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst slack per mode and corner, from the run's setup.rpt and hold.rpt (ns):

.. code-block:: text

   func  SS setup 0.0072 hold 0.0047   FF setup 0.1162 hold 0.0021   TT setup 0.0966 hold 0.0029
   bist  SS setup 0.0072 hold 0.0047   FF setup 0.1162 hold 0.0021   TT setup 0.0966 hold 0.0029
   shift SS setup 0.9214 hold 0.0047   FF setup 0.9605 hold 0.0021   TT setup 0.9474 hold 0.0029

IR drop 1.39% on VSS and 0.78% on VDD (limit 2%, at clock_macro_4) at 134.59 mW; the drc check ran the deck on 114
of the die's 570 windows, as in every run. The gate-level bench (gatesim, 20 items) ran the BIST march over all 18
macros on this database's netlist, clean and with a stuck bit in each, and passed.

Own checks
----------

``make signoff-scripts FLOW_VARIANT=eco_vt``: 7 of 7 pass.

.. code-block:: text

   clock    sinks      count   earliest     latest   spread  nominal      (SS, extracted, with OCV derates)
   clk_axi  registers    399      294.0      301.8      7.8    287.4
   clk      registers  14144      252.4      328.2     75.8    312.6
   clk      macros        18      257.9      297.8     39.9    283.7
   FF: clk 177.2 / 240.6 ps, spread 63.4; clk_axi 202.1 / 210.1 ps; macros 183.3 / 219.4 ps

Scan: 14,543 scan flops on 16 chains, at most 909 a chain, none off a chain; the shift simulation through every chain
on 6_final.v: SCAN PASS. SLVT 13.9% of 135,889 standard cells; core utilization 51.7%. Floorplan check and four-state
simulation pass.

Views
-----

``make views-parasitics``, ``make -j6 views VIEWS_THREADS=2`` and ``make views-update`` wrote the views of eco_vt
(headers: sources of commit 4f97bfa), committed after this run; the run's rebuilt check passed on them. ``make
views-check``: views-ports passes (75 items); views-wrapper misses its 15 ps hold tolerance at s_axi_arvalid (125.8 ps
through the model, 141.0 ps in the block) and s_axi_rready (82.8 against 98.3 ps), as in trial-7 to trial-11; setup
through the models with derates has no negative slack. A probe on trial-10's database showed its func SS model
unchanged when written with the SDC's derates unset, so the derates are not the cause.

In a later session the block's path at s_axi_arvalid showed the cause: the block takes back 12.9 ps of clock
reconvergence pessimism on the clock path that the AXI budget's reference register shares with the capture register
(the trunk, the divider's gate and the clk_axi tree), and a model, which has no reference register, can't. With the
check's comparison allowing for each port's own credit (commit 842b919), ``make views-check`` and ``make views-bad``
pass on these same views: 519 port slacks compared in each mode, largest difference -12.9 ps (setup at scan_out[1]),
credit 0 to 12.9 ps.

Layout
------

final.png: the routed database of the variant eco_vt, one colour a unit (flow/scripts/picture.tcl).

Not run
-------

- ``make signoff`` from a clean checkout: this database comes from trial-8's base database through trial-10's first
  round, trial-11's second round and this stage, each run once in its own session. The whole chain takes about ten
  hours (base 3 h 9 min, first round and its routing repair 3 h 20 min, second round 1 h 15 min, this stage and the
  views 40 min, the sign-off 1 h), more than one session.
- The release run (``--release``).
