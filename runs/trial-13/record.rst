Trial 13: the repaired RTL's base database and its whole sign-off
=================================================================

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

Not run
-------

- The views of eco_vt (``make views-parasitics views``), the whole sign-off with ``--record`` and the own checks on
  it (``make signoff``), and the release run: the session ended after ``make eco-vt``.
- The own checks (scan chains, scan shift, clock report, cell mix, floorplan) on the base. The four-state check
  passed on the RTL of commit 648ebd9 (``scripts/xcheck.sh``).
