Release 1.0: the whole chain from a clean checkout
==================================================

The release build ran ``make signoff``'s chain from a clean clone with an empty build folder (a link to a folder of
its own), stage by stage with the committed Makefile targets and no stamp written by hand: ``make final``, ``make
eco``, ``make eco-route``, ``make eco2``, ``make eco2-route``, ``make eco-vt``, then ``make -j6 signoff
SIGNOFF_JOBS=12 SIGNOFF_ARGS="--release --record"`` (the views' parasitics, the views of the variant eco_vt, the whole
sign-off run, and the own checks), then ``make views-check``, then the release run ``make signoff-command
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` and ``make signoff`` once more with ``--record`` (below).

The clone was made at commit d8519bd. Before each session's part it took main's later commits only if they changed no
build input (``git diff`` of rtl, constraints, flow, design.json, Makefile, mk, views and signoff empty), which held
for every one: the commits after d8519bd change the bench's cases (tb/, model/, tests/) and docs. The last part ran at
commit 98544ca, so the sign-off's bench, coverage and mutants judged that commit's bench, and every database was
built from the same inputs as at d8519bd. A stage that a session's end stopped was run again from its start in the
next session: the chain's stamps record only finished stages.

Stages and times
----------------

Threads as the Makefile pins them: 8 for the flow up to the clock tree, 12 for routing and the ECO stages, 3 for the
sign-off's parasitics that the ECO stages read. Times are wall clock on this machine, beside other work in some
sessions.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result compared with the trial that first built it
   * - ``make final`` (synthesis to GDS of the base)
     - 3 h 37 min
     - trial-8's base: the same final netlist, the same SPEF apart from its date line, the same detailed routing
       violations at every iteration
   * - ``make eco`` (first ECO round)
     - 3 h 2 min (a first start was stopped 39 minutes in at a session's end and ran again)
     - trial-10's eco: the same final netlist and shift-hold list, the same SPEF apart from its date line, the same
       violation counts at every detailed routing iteration (8,662 / 349, then 9,185 / 864 / 699 / 519)
   * - ``make eco-route`` (routing repair)
     - 71 min
     - trial-10's eco_route: the same DEF, netlist and SPEF apart from its date line
   * - ``make eco2`` (second round, with the sign-off's parasitics)
     - 1 h 42 min, its parasitics included (a first start was stopped at a session's end in its detailed routing,
       83 minutes in, and ran again)
     - trial-11's eco2: the same final netlist, DEF and shift-hold list, the same SPEF apart from its date line, the
       same log of the skew step and repair, the same violation counts at every detailed routing iteration (105 / 7 /
       7 / 0)
   * - ``make eco2-route``
     - 14 min
     - trial-11's eco2_route: the same netlist and DEF, the same SPEF apart from its date line
   * - ``make eco-vt`` (Vt stage)
     - 36 min, its parasitics included
     - trial-12's eco_vt: the same changes of flavour (two clock leaves and one launch flop to RVT), the same netlist
       and DEF, the same SPEF apart from its date line; its layout picture (flow/scripts/picture.tcl) equals
       trial-12's byte for byte
   * - ``make signoff``, with ``SIGNOFF_ARGS="--release --record"``
     - 31 min
     - views' parasitics and views of eco_vt, and the own checks, 7 of 7; the sign-off command stopped at once with
       SIGNOFF ERROR (below)
   * - ``make signoff-command SIGNOFF_ARGS=--release``
     - 60 min on 12 jobs
     - the whole sign-off with the release bars (below)
   * - ``make -j6 signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``
     - 71 min (every flow stage up to date; the views' parasitics, a phony target, and the views again)
     - whole sign-off: SIGNOFF PASS, 29 passed; own checks 7 of 7; ``make signoff: PASS``; runs/signoff.csv
       written equal to the committed file (below)

Sign-off with the release bars
------------------------------

``make signoff`` passed ``--release --record`` to one sign-off run, and the command refused it before any check with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``: a release run
compares its figures with runs/signoff.csv, so the record is written by a run of its own (trial-12's whole run wrote
the committed one). ``make signoff`` went on with the own checks and ended FAIL for that error alone. The release run
was then started by itself, ``make signoff-command SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` on the variant eco_vt,
comparing with the committed record of trial-12. A first start was stopped after a minute because its lock check was
N/A: the clone's parent folder held no copy of the specification's locked limits. With them beside the clone, as
beside the working copy, the lock check compared them.

From the release run's log (build/signoff/srp of the release build, 10:13 to 11:12):

.. code-block:: text

   signoff run signoff/srp.toml -j 12 --release
   signoff 1.6d: srp (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  lock 2/2, rebuilt 9/9, size 2/2, structure 7/7, placement 4/4, design 14/14, grid 7/7, equiv 6/6,
         bench 13/13, coverage 10/10, lvs 7/7, rtl 6/6, gatesim 20/20, power 3/3, crossings 8/8, macros 15/15,
         drc 3/3, parasitics 3/3, electrical 19/19, mutants 2/2, ir 2/2
   PASS  slack        54 of 54 items passed, 2453 s
   PASS  corners 14/14, exceptions 3/3, constrained 26/26, clocks 21/21, sdc 29/29, routing 6/6, goals 5/5
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_lanes=2 bench_move_cycles=2441 bench_cycles=1.5597e+05 bench_bist_cycles=2570
            synth_cells=1.3743e+05 die_area_um2=54699 core_area_um2=52643 cell_area_um2=18100
            wire_length_um=9.5181e+05 power_mw=134.59 period_ns=1 setup_slack_ns=0.007247 hold_slack_ns=0.00213
            timed_endpoints=1.0716e+05 exceptions=20 excepted_endpoints=12 max_delays_ns=3
            move_cycles_at_four_lanes=1220.5
   SIGNOFF PASS srp: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared each of the 18 figures with trial-12's runs/signoff.csv and found each equal to the
printed digits. Against trial-12's run, the release run passes one check more: record, which a run with ``--record``
does not judge.

Worst slack per mode and corner, from the run's slack items (ns; setup is the lower of register and output setup):

.. code-block:: text

   func  SS setup 0.0072 hold 0.0047   FF setup 0.1162 hold 0.0021   TT setup 0.0966 hold 0.0029
   bist  SS setup 0.0072 hold 0.0047   FF setup 0.1162 hold 0.0021   TT setup 0.0966 hold 0.0029
   shift SS setup 0.9214 hold 0.0047   FF setup 0.9605 hold 0.0021   TT setup 0.9474 hold 0.0029

The worst setup path runs from ``gen_lane[1].u_lane/stage_tone[5][0]`` to ``gen_lane[1].u_lane/u_mac.imag_addend_q[21]``
at SS, and the worst hold path is the scan path from ``gen_lane[0].u_lane/u_mac.real_accumulator[51]`` to
``real_accumulator[42]/SI`` at FF. IR drop 0.783% on VDD and 1.391% on VSS (limit 2%, both at clock_macro_4) at
134.59 mW. Mutants 96.7% / 75.0% (29 of 30, 15 of 20 in control logic), coverage 99.62% of lines and 99.15% of
branches: the bench of commit 98544ca. The gate-level bench (gatesim, 20 items) ran the BIST march over all 18 macros
on the release netlist, clean and with a stuck bit in each, and passed. The drc check ran the deck on 114 of the
die's 570 windows and found no marker outside the 16 rules that stock blocks break too, as in every run.

Its notes, as in every run, say what the run estimates: the SRAMs' timing views are typical only, so paths through
them are estimates; their power is what Liberty and the configuration state; the activity for power comes from a run
without cell delays; one set of RC rules serves the slow and fast corners.

The record run
--------------

After the release run, ``make -j6 signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` in the same clone (11:15 to 12:26)
found every flow stage up to date by its stamps, wrote the views' parasitics and the views again, and ran the whole
sign-off and the own checks side by side. A first start of ``make signoff-command SIGNOFF_ARGS=--record`` was stopped
after a minute for this one, so that the Makefile's target itself gives its verdict. Its end:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff-scripts: 7 passed, 0 failed
   make signoff: PASS

The runs/signoff.csv that it wrote is byte for byte the committed one, which trial-12's run wrote (``git status`` of
the clone clean afterwards), so runs/signoff.csv stands as the release build's record.

Own checks and views
--------------------

``make signoff-scripts`` on eco_vt (within ``make signoff``): 7 passed, 0 failed. Their reports (scan chains, scan
shift, clock at SS and FF, cell mix) equal trial-12's apart from file paths and the scan simulation's run time (232
against 222 s): 16 chains, 14,543 scan flops, at most 909 a chain, SCAN PASS on 6_final.v; clk insertion 328.2 ps at
SS and 240.6 ps at FF with OCV, skew 75.8 and 63.4 ps; SLVT 13.9% of the standard cells.

``make views-check`` on the release build's views: views-ports 75 passed, 0 failed; views-wrapper 3 passed, 0 failed
(519 port slacks compared in func and in bist, largest difference -12.9 ps at ``scan_out[1]`` against 15; with
derates the worst setup 53.78 ps and the worst hold 45.29 ps). The sign-off's rebuilt check found the committed views
equal to the release build's (9 of 9).

final.png: the routed database of the variant eco_vt of the release build, one colour a unit
(flow/scripts/picture.tcl); it equals trial-12's picture byte for byte.
