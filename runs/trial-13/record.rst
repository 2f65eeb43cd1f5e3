Trial 13: the repaired RTL from its base database to sign-off
=============================================================

Trial-13 is the first layout of the RTL that repairs release 1.0's faults at the reset ports and at accesses held by
a search (design review V1 to V4). It ran ``make final`` from an empty build folder on a new machine, at commit
648ebd9 for the RTL and the flow (later commits change the bench and documents only), and then the whole sign-off on
the base variant:

.. code-block:: text

   make final
   signoff run signoff/srp.toml -D variant=base -j 12 --out build/signoff/base-t13

Threads as the Makefile pins them (8 to the clock tree, 12 for routing). The ECO rounds ran in a later session,
below.

A first base at commit fa07cd6 was superseded
---------------------------------------------

The first ``make final`` ran on commit fa07cd6, whose ports were gated with the second reset stage alone, and ended
after 1 hour 54 minutes (detailed routing 53 minutes, 34,530 violations after the first pass and none after the
last). The bench then showed that with a reset that the first stage samples once, ``sch_cmd_ready`` and
``sch_res_valid`` reopen in the cycle in which the logic resets (design review V4, bench run ``reset_ports``):

.. code-block:: text

   edge 2695: rst_n 1 axi_phase 0 | gram 0/0 | cmd 1/0 | res 0/1
   edge 2696: rst_n 1 axi_phase 1 | gram 0/0 | cmd 1/1 | res 0/1   <- command taken in reset, lost

Commit 648ebd9 makes the port enable the second and third stages together, so the base was built again. Nothing of
the first base is used.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 8
   * - floorplan with the scan swap and the grid
     - 8
   * - placement with the scan stitch
     - 14
   * - clock tree, divider balance, repair and hold across the clocks
     - 12
   * - global routing and its repair
     - 15
   * - detailed routing (34,291 violations after the first pass, 0 after the last; peak 47.8 GB with swap)
     - 62
   * - fill, final report and GDS
     - 9
   * - ``make final`` in all
     - 128
   * - whole sign-off, 12 jobs
     - 38

The release build took 3 hours 37 minutes for ``make final`` on the machine that built it, so this machine runs the
flow in about 60% of the time.

Flow timing
-----------

After global routing and its repair, the flow's own view (both corners, placement estimate) read setup -28.0 ps (TNS
-119.2 ps) and hold +10.0 ps. Trial-8's base, release 1.0's, read -43 ps at the same point.

Sign-off on the base database
-----------------------------

.. code-block:: text

   SIGNOFF FAIL srp (not signed off): 26 passed; failed: slack, clocks, rebuilt, record;
   not applicable: frozen, antenna, levels, faults
   FAIL  slack        49 of 54 items passed, 1273 s
         fail setup/func/SS: -0.034592 ns (at least 0), gen_lane[0].u_lane/u_mac.exponent_al[1]$_SDFF_PP0_/QN to
              gen_lane[0].u_lane/u_mac.real_product_q[84]$_SDFF_PP0_/D; 32 of 30921 endpoints miss, by 0.3174 ns in all
         fail hold/shift/SS: -0.002056 ns (at least 0), s_axi_rready to u_regs/rvalid$_SDFFE_PP0P_/D
         fail hold/shift/TT: -0.01067 ns (at least 0), s_axi_wdata[20] to u_regs/tbl_wdata[20]$_SDFFE_PP0P_/D
         fail hold/shift/FF: -0.014644 ns (at least 0), s_axi_wdata[20] to u_regs/tbl_wdata[20]$_SDFFE_PP0P_/D;
              62 of 45447 endpoints miss, by 0.6133 ns in all
   FAIL  clocks       18 of 21 items passed, 1918 s
         fail slew/func/TT: 109.6 ps (at most 60), gen_lane[0].u_lane/u_mac.imag_addend_q[14]$_SDFF_PP0_/CLK;
              16 of 14546 pins over
   ERROR rebuilt      0 of 1 items passed, 0 s
         error run: rebuilt.built: there is no file build/views/*.lef
   FAIL  record       19 of 20 items passed, 0 s
         fail setup_slack_ns: -0.034592, recorded as 0.007247 (within 0.02)

Every other check passed: equivalence of the final netlist with synthesis (14,546 registers, 111 outputs, 1,886
macro inputs), the RTL match, LVS (7 of 7), routing (6 of 6), electrical (19 of 19), crossings (8 of 8), the gate-level
bench (24 of 24: every bench run, the new ``reset_ports`` and ``held_next`` included, on the synthesized and the
final netlist), IR drop 0.776% on VDD and 1.279% on VSS at 134.17 mW, and the drc deck on its 114 windows. The
bench, coverage (99.62% of lines, 99.15% of branches) and mutants (96.7% of all, 70.0% of control) ran on the bench
before the idle-access test of commit ae9d6a8; with that test the mutants check of commit 0e6b683 read 75.0% of
control (mutant 104 caught).

.. list-table:: Against release 1.0's base (trial-8)
   :header-rows: 1

   * - figure
     - trial-8 base
     - trial-13 base
   * - setup at SS, sign-off
     - -57 ps (128 endpoints)
     - -34.6 ps (32 endpoints)
   * - hold at FF in shift, sign-off
     - -10.1 ps
     - -14.6 ps
   * - cells in synthesis
     - 137,429
     - 137,688
   * - detailed routing violations after the first pass
     - 34,495
     - 34,291

The misses are those that release 1.0's ECO rounds repaired on trial-8's base: setup on the accumulator paths,
shift-mode hold at the AXI4-Lite inputs, and clock slew at a few leaves, which the first round splits. They stand in
signoff/pending.

ECO rounds
----------

The chain then ran as make targets on the base, one stage after the other (``make eco``, ``make eco-route``, ``make
eco2``, ``make eco2-route``, ``make eco-vt``), at commit eed41fc for the flow.

The first round's repair, from its log:

.. code-block:: text

   eco_shift_hold: u_regs/write_strobe[0]$_SDFFE_PP0P_/D -10.19 ps, 2 buffers, 12.49 ps
   eco_timing: 118 delay buffers for shift-mode hold
   eco_timing: 3 clock drivers over 55 ps at SS, 3 new leaf buffers
   worst slack max -34.6      (before the edits, with the sign-off's parasitics)
   eco_timing: 824 endpoints under 35 ps, 862 scan flops to SLVT
   eco_skew: 507 leaves, 4 delayed by one 15 ps stage
   worst slack max 22.7       (after the repair, at the round's estimate)
   worst slack min 5.2
   eco_timing: 135938 cells locked (1240 of them in a new Vt flavour), 7155 new or resized
   eco_timing: 2716 nets rerouted

Before its edits the round reads the sign-off's setup figure exactly (-34.6 ps), and its repair ends at +22.7 ps of
setup and +5.2 ps of hold at its estimate, where release 1.0's first round (trial-10) ended at +1.5 ps and +5.0 ps.
The leaves over 55 ps of clock slew at SS (108.9 ps at ``imag_accumulator[72]``) are split.

The incremental detailed routing of the 2,716 changed nets stopped with DRT-1231 (a pin without an access point) on
a net that the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_lane\[1\].u_lane/u_energy.entry_energy\[1\]\[4\]$_SDFFCE_PN0P_/SE does not have access point

The round's retry, as in release 1.0, destroyed that net's wires and routed again, with the pass count cut to four.
Each retry met the error again on another untouched scan net, in the second pass: ``u_mac.real_addend_q[2]/SI``
after 25 minutes, then ``write_data[13]/SI``, and the third attempt ended the stage after 1 hour 53 minutes. The
first pin is on an LVT scan flop that kept its master and site (read from the round's placed database), so neither
the Vt swap nor the legalizer explains it.
Since the error moved with every retry, the round now destroys every signal wire after the first DRT-1231 and
routes the whole block again along the guides, which all 137,492 routed nets keep (commit eed41fc). That routing
took 59 minutes at 12 threads, 34,040 violations after the first pass and none after the eighth, with a peak of
47 GB. ``make eco-timing`` ran 1 hour 17 minutes in all, and ``make eco-route`` took the database as routed.

The second round's extraction of that database (eco_route) gives the first round's result with the sign-off's
parasitics:

.. code-block:: text

   worst slack max 17.3       (setup, the round's view with the sign-off's parasitics)
   worst slack min -0.9       (hold)
   eco_shift_hold: 6 register inputs under 5 ps (worst -0.95 ps at u_mac.real_accumulator[86]/SI)
   eco_timing: 0 clock drivers over 55 ps at SS, 0 new leaf buffers

Release 1.0's first round was signed off at -13.4 ps of setup at this point. The full routing of the block kept
most of the repair: 17.3 ps of the 22.7 ps estimated.

The second round (``make eco2``) found nothing under its 15 ps setup margin, no clock driver over the slew bar and
no leaf to delay, and added six delay buffers at the scan inputs that its shift-mode step read under 5 ps (worst
-0.95 ps at ``u_mac.real_accumulator[86]/SI``). Its estimate ended at +17.3 ps of setup and +5.1 ps of hold, with 8
cells new or resized and 16 nets changed. Its incremental routing met DRT-1231 at once, on another untouched scan
net (``u_file[5][55]/SE``), so the whole block was routed again: 52 minutes, 34,179 violations after the first pass
and none after the eighth, peak 48.9 GB (swap in use). ``make eco2`` took 1 hour 23 minutes. The full routing
replaces the wires of every net, so the sign-off's parasitics of eco_route, with which the round timed the nets
that it left alone, no longer hold for its result; the Vt stage reads the new ones.

``make eco2-route`` took that database as routed (8 minutes with its report and GDS). The Vt stage (``make
eco-vt``) extracted it with the sign-off command and found nothing to change:

.. code-block:: text

   worst slack max 12.6       (setup, with the sign-off's parasitics of eco2_route)
   worst slack min 4.6        (hold)
   eco_vt: earliest clk register 256.4 ps, leaves up to 331.4 ps
   eco_vt: 0 endpoints under 5 ps
   eco_vt: 0 hold endpoints under 2 ps

So eco_vt is eco2_route with no cell changed. These are the stage's own readings with the sign-off's parasitics;
the sign-off itself, with its modes, 5% OCV and clock checks, has not run on eco_vt yet.

.. list-table:: Setup and hold through the chain (ps)
   :header-rows: 1

   * - database
     - setup, sign-off's parasitics
     - hold, sign-off's parasitics
   * - base (whole sign-off)
     - -34.6 at SS
     - -14.6 at FF in shift
   * - eco_route, first round (read by the second round)
     - +17.3
     - -0.9, six scan inputs under 5 ps in shift
   * - eco2_route, second round (read by the Vt stage)
     - +12.6
     - +4.6

Stage times on this machine: ``make eco`` 1 hour 17 minutes for its repair and routing plus 9 for the report and
GDS (the round's parasitics and shift-hold step had run in the failed first attempt and were current), ``make
eco-route`` 9 minutes, ``make eco2`` 1 hour 23 minutes, ``make eco2-route`` 8 minutes, ``make eco-vt`` 23.

eco_vt.png: the routed database of the variant eco_vt, one colour a unit (flow/scripts/picture.tcl).

Views and sign-off of eco_vt
----------------------------

In the next session ``make views-parasitics views`` wrote the views of eco_vt (12 minutes, most of it the sign-off's
extraction), ``make views-update`` copied them into views/, and ``make views-check`` passed on them (views-ports 75
of 75, views-wrapper 3 of 3, largest difference -12.4 ps at ``scan_out[0]``). Within the eco_vt abstract, the pins
keep their edges but take another order along them than release 1.0's (the pin placer ran on the new netlist at the
base's floorplan). Then ``make -j6 signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` found every flow stage up to date,
ran the views' parasitics again, and ran the whole sign-off and the own checks on eco_vt (11:37 to 13:00):

.. code-block:: text

   SIGNOFF FAIL srp (not signed off): 25 passed; failed: routing, slack, clocks, rebuilt, record;
   not applicable: frozen, antenna, levels, faults
   FAIL  routing      5 of 7 items passed, 4242 s
         fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and gen_lane[0].u_lane/_39150_ at 62.255 137.991 um
         fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and gen_lane[0].u_lane/_39150_ at 62.255 137.991 um
   FAIL  slack        54 of 55 items passed, 2579 s
         fail pending/*: nothing fails under the pending row srp:slack: remove the row
   FAIL  clocks       21 of 22 items passed, 3153 s
         fail pending/*: nothing fails under the pending row srp:clocks: remove the row
   FAIL  rebuilt      9 of 10 items passed, 1 s
         fail pending/*: nothing fails under the pending row srp:rebuilt: remove the row
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row srp:record: remove the row
   signoff-scripts: 7 passed, 0 failed
   make signoff: FAIL

Slack, clocks, the views and the record pass; they failed only on their pending rows, which were then removed.
Setup +12.6 ps at SS (func and bist, ``u_mac.real_product_q[3]`` to ``u_mac.real_accumulator[99]`` in lane 0),
hold +3.7 ps at SS in shift (``scan_en`` to ``u_regs/thr[5][6]/SE``) and +4.6 ps at FF; the clock slew 41.1 ps at
the registers (60); IR drop 0.777% on VDD and 1.282% on VSS at 134.46 mW.

The one real miss is routing. The router's last pass had ended with no violation, but the sign-off's checker finds
one marker, in all three of its tilings: a patch that the router put at the M4 line end of
``gen_lane[0].u_lane/_39150_`` (track y = 138.012 um, reaching left to x = 62.255 um) runs 18 nm beside the M4
enclosure of a VDD via stack (62.040 to 62.256 by 137.958 to 137.982 um), where M4 needs 24 nm. The stack joins the
VDD M5 stripe at x = 62.04 um to the rail at y = 137.97 um, and its M4 enclosure lies between two M4 tracks.

Metal ECO
---------

Scratch sessions on a copy of eco_vt, each checked with the router's checker (``drt::check_drc``) in a window of 14
by 8 um around the marker, read the cause: without the patch, the line end at x = 62.305 um (the enclosure of its
M3-M4 via at 62.325) breaks the corner spacing (40 nm) to the line end of ``net20574`` one track up (62.273 um), and
any line end between 62.257 and 62.305 um breaks spacing or corner spacing to either that line end or the VDD
enclosure. Extending ``net20574`` to the right met ``net20034`` on its track (from 62.341 um); moving the M3-M4 via
of ``_39150_`` one to three M3 tracks right met ``net19957``, ``_38984_`` and ``_39188_``; moving the via of
``net20574`` left met ``net19957`` on M2. Removing the VDD stack under the M5 stripe at that rail (its M2-M3, M3-M4
and M4-M5 vias and the M3 fill between them) left the window with no marker and the signal wiring as routed.

That is the stage ``make eco-metal`` (mk/eco_metal.mk, flow/scripts/eco_metal.tcl, commit 3088265): it copies
eco_vt into the variant eco_metal, removes the four shapes of that stack after checking that the box holds exactly
them, runs the router's checker in the window (0 markers, or the stage stops), and writes the final report and GDS
(10 minutes in all). ``make eco-metal-bad`` runs the same check without the cut and sees it fail on the two markers.
The rail keeps its stacks at the other VDD stripes and the stripe its stacks on the other rails; the flow's own
report reads VDD in one piece. No cell and no signal wire changed, so the sign-off, the views and ``make signoff``
judge eco_metal from here on.

Sign-off of eco_metal
---------------------

``make views-parasitics views`` wrote the views of eco_metal (15 minutes); they equal eco_vt's but for the header's
variant and source commit, ``make views-update`` copied them, and ``make views-check`` passed (views-ports 75 of 75,
views-wrapper 3 of 3, largest difference -12.4 ps at ``scan_out[0]``, with derates the worst setup 45.55 ps and the
worst hold 48.07 ps). Then ``make -j6 signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` on commit 592bbda found every
flow stage up to date, eco-metal included, ran the views' parasitics again, and ran the whole sign-off and the own
checks (13:40 to 14:57):

.. code-block:: text

   PASS  lock 2/2, rebuilt 9/9, size 2/2, design 14/14, placement 4/4, structure 7/7, grid 7/7, equiv 6/6,
         crossings 8/8, bench 15/15, rtl 6/6, lvs 7/7, coverage 10/10, macros 15/15, gatesim 24/24, drc 3/3,
         mutants 2/2, exceptions 3/3, constrained 26/26, clocks 21/21, sdc 29/29, power 3/3, ir 2/2,
         routing 6/6, goals 5/5, corners 14/14, parasitics 3/3, slack 54/54, electrical 19/19
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff-scripts: 7 passed, 0 failed
   make signoff: PASS

The runs/signoff.csv that it wrote equals the one that the run on eco_vt had written: the cut changes no figure
that the record holds. Worst slack per mode and corner, from the run's slack items (ns; setup is the lower of
register and output setup):

.. code-block:: text

   func  SS setup 0.0126 hold 0.0200   FF setup 0.1133 hold 0.0046   TT setup 0.0917 hold 0.0100
   bist  SS setup 0.0126 hold 0.0200   FF setup 0.1133 hold 0.0046   TT setup 0.0917 hold 0.0100
   shift SS setup 0.9173 hold 0.0037   FF setup 0.9587 hold 0.0046   TT setup 0.9444 hold 0.0050

The worst setup path runs from lane 0's ``u_mac.real_product_q[3]`` to ``u_mac.real_accumulator[99]`` at SS; the
worst hold path is ``scan_en`` to ``u_regs/thr[5][6]/SE`` in shift at SS, and at FF the scan path from lane 0's
``u_mac.real_addend_q[29]`` to ``u_mac.real_accumulator[41]/SI``. Clock slew at the registers 41.1 ps at most (60),
port skew 17.2 ps on clk at SS (50). IR drop 0.777% on VDD and 1.282% on VSS (limit 2%) at 134.46 mW. Mutants 96.7%
/ 75.0% (29 of 30, 15 of 20 in control logic) with the six known survivors, coverage 99.62% of lines and 99.15% of
branches. The gate-level bench (24 items, every bench run on the synthesized and the final netlist, ``reset_ports``
and ``held_next`` included) passed, as did the BIST march with a stuck bit in each macro. The routing check found
no violation, no open and no short over 137,508 signal nets; the drc check ran the deck on 114 of the die's 570
windows and found no marker outside the 16 rules that stock blocks break too.

Own checks on eco_metal (within ``make signoff``): 16 chains, 14,546 scan flops, 909 or 910 a chain, SCAN PASS on
6_final.v (257 s); clk insertion 326.7 ps at SS and 241.3 ps at FF with OCV (350), skew 70.3 and 57.5 ps (80),
clk_axi 308.0 ps and 10.0 ps at SS; SLVT 13.5% of 136,257 standard cells, utilization 51.8%; the floorplan check
and the four-state simulation pass. The reports equal eco_vt's apart from the database's path and the scan
simulation's run time.

flow/scripts/picture.tcl draws eco_metal byte for byte as eco_vt (eco_vt.png): the cut is too small to show.

The checks of the project's own checks and of the views on damaged inputs ran on eco_metal during the release run
(below): ``make signoff-bad FLOW_VARIANT=eco_metal`` (scan chains, scan shift, clock report and cell mix each fail on
their damaged copy and name the fault: 4 passed) and ``make views-bad`` (2 passed). ``make eco-metal-bad`` runs the
metal ECO's check on eco_vt without the cut, where it fails on the 2 markers, as it must.

Release run
-----------

After the record was committed (commit 5f8ce19), ``make signoff-command SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` ran
the whole sign-off with the release bars on eco_metal (14:58 to 15:53), comparing its figures with that record:

.. code-block:: text

   signoff run signoff/srp.toml -j 12 --release
   PASS  lock 2/2, rebuilt 9/9, size 2/2, placement 4/4, structure 7/7, design 14/14, grid 7/7, equiv 6/6,
         bench 15/15, coverage 10/10, lvs 7/7, crossings 8/8, rtl 6/6, parasitics 3/3, electrical 19/19,
         slack 54/54, corners 14/14, power 3/3, gatesim 24/24, drc 3/3, mutants 2/2, macros 15/15,
         constrained 26/26, exceptions 3/3, clocks 21/21, sdc 29/29, ir 2/2, routing 6/6, goals 5/5
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_lanes=2 bench_move_cycles=2441 bench_cycles=1.5597e+05 bench_bist_cycles=2570
            synth_cells=1.3769e+05 die_area_um2=54699 core_area_um2=52643 cell_area_um2=18135
            wire_length_um=9.4619e+05 power_mw=134.46 period_ns=1 setup_slack_ns=0.012595
            hold_slack_ns=0.003717 ...
   SIGNOFF PASS srp: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals the record run's. This run is release 1.1 (doc/release_notes.rst).

Stage times of the chain on this machine
----------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - ``make final``
     - 2 h 8 min
   * - ``make eco`` (its extraction and shift-hold step in an earlier, failed attempt)
     - 1 h 17 min for the repair and routing, 9 min for the report and GDS
   * - ``make eco-route``
     - 9 min
   * - ``make eco2``
     - 1 h 23 min
   * - ``make eco2-route``
     - 8 min
   * - ``make eco-vt``
     - 23 min
   * - ``make eco-metal``
     - 10 min
   * - ``make views-parasitics views``
     - 15 min
   * - ``make signoff`` with ``--record`` (views' parasitics again, whole sign-off and own checks, 12 jobs)
     - 77 min
   * - ``make signoff-command SIGNOFF_ARGS=--release`` (12 jobs)
     - 55 min

Not run
-------

- The chain from a clean clone, and as one ``make signoff`` command: the stages ran one after the other on one build
  folder over two sessions. Each stage's stamp holds the content of its inputs, so a clean clone rebuilds the same
  stages; whether it repeats them byte for byte at the pinned thread counts, as the release 1.0 build did, has not
  been seen for this chain.
- The own checks (scan chains, scan shift, clock report, cell mix, floorplan) on the base. The four-state check
  passed on the RTL of commit 648ebd9 (``scripts/xcheck.sh``).
