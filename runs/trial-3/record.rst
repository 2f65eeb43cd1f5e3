Trial 3: clock tree and routing
===============================

This run took trial-2's placement (RTL of commit 589d0e6, unchanged through commit c20e745) through the clock tree and
global routing, and into detailed routing, which was stopped in its second pass. The clock tree stage went through three attempts, each stopped once its
first report showed the cause; the figures below are the third. Stages run on 12 threads, detailed routing on 8.

Clock tree
----------

The first tree used LVT buffers, a trunk of four BUFx12f and the tree builder's default clusters (2,632 leaf buffers,
depth 8 to 9). The tree builder gave the divider's ICG a one-sink branch of its own straight from the root, so
``clk_axi`` reached its registers about 220 ps before ``clk``::

    254.4  254.4   clock network delay (propagated)        clk_axi launch, u_regs/thr[2][0]
    477.9  477.9   clock network delay (propagated)        clk capture, u_seq/cfg_thr[32]
    -182.0   slack (VIOLATED)                              hold, slow corner

The second tree used SLVT buffers, a trunk of three BUFx16f and clusters of up to 30 registers (767 leaf buffers).
Its hold repair with both corners loaded did not converge: 12,258 buffers went in while the worst hold slack stayed at
-89.7 ps on ``clk`` to ``clk_axi`` paths at the fast corner. There the generated clock got the slow corner's latency
up to the divider (``clk_axi`` 354.9 ps against ``clk`` 238.6 ps at FF), so the misses were not real.

The third attempt keeps the second tree and moves the rest into sessions of their own:

- ``cts_divider.tcl`` (slow corner only) measured mean arrivals of 372.6 ps on ``clk`` and 359.0 ps on
  ``clk_axi`` and left the ICG where it was, 13.9 ps from the best tap. In the second attempt, with the platform's
  clock wire estimate of 51 ohm/um, the same script moved it one level up.
- ``cts_repair.tcl`` (both corners, hold between the two clocks left out) started from a setup WNS of -71.2 ps
  (TNS -24.3 ns) and a hold WNS of -45.6 ps (TNS -11.4 ns). It met setup and inserted 2,194 hold buffers, most of
  them on macro inputs.
- ``hold_crossing.tcl`` repaired hold between the two clocks at the slow corner (131 buffers, from -26.1 ps) and then
  at the fast corner (142 buffers, from -9.4 ps).

The clock figures of ``flow/scripts/clock_report.tcl`` on 4_cts (placement estimate, kit wire RC, no OCV) were:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (latest register)
     - skew
   * - clk
     - SS
     - 490.6 ps (limit 350)
     - 58.6 ps
   * - clk
     - FF
     - 375.5 ps (limit 350)
     - 53.4 ps
   * - clk_axi
     - SS
     - 484.0 ps (limit 420)
     - 19.0 ps
   * - clk_axi
     - FF
     - 375.2 ps
     - 18.4 ps

The trunk from the southwest pin to the tree's root takes about 190 ps of the slow figure at this wire estimate. The
macros' clock pins arrive at 474.6 to 547.3 ps at SS, later than the registers (432.0 to 490.6 ps), which is the
opposite of what the macro taps are meant to give: each macro buffer is a BUFx4 LVT at the macro's pin, up to 31 um
from its tap. The hold buffers on macro inputs come from that.

Global routing
--------------

No overflow on any layer (M2 45.9%, M3 31.9%, M4 23.5%, M5 5.9%, M6 12.9%, M7 0.6% of the derated resources),
1,723,839 um of wire, no antenna violation. After the stage's repair with global-route parasitics, setup WNS was
-2.3 ps (TNS -14.9 ps) and hold met with its margin. The stage took 46 minutes, 13 of them in pin access.

Detailed routing
----------------

The first detailed routing on 12 threads was stopped by the kernel's out-of-memory killer 37 minutes in, at 60% of
its first iteration with 25,592 violations and 48.9 GB resident. It was rerun on 8 threads.
The resident size does not follow the thread count: on 8 threads it was again 21 GB at 10% of the first iteration,
40.5 GB at 20% and 47 GB from 60% on, so it grows with the routed area. With a 40 GB swap file added to the machine
the run went on past that point. Its first iteration took 79 minutes and ended with 70,199 violations, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    EOL                  0      0   4701      0    517      0    181
    Metal Spacing      180      0   1604      0   2914      0    164
    Recheck             41      0  14798      0   8326      0   1332
    Short                0      2   6195    133    809     30    178
    eolKeepOut           0      0  24702      0   1833      0    816
    Total wire length = 1355516 um  (M2 401618, M3 475639, M4 317093, M5 62790, M6 93994, M7 4379)

The run was stopped in its second pass, so it left no routed database, no GDS and no sign-off figure after
routing. The cause of the slow convergence is in the global route: the platform's fastroute.tcl derates every layer by 0.25, so global routing filled M2 to 45.9% and left M5 to M7 almost empty
(5.9%, 12.9% and 0.6%), and M2's end-of-line rules then fail wherever wires crowd. The next run sets per-layer
adjustments before global routing (higher on M2 and M3, lower above) so that the long wires move up. The plan is to
judge that at global routing by the M2 demand before detailed routing starts.

Global routing with per-layer adjustments
-----------------------------------------

Global routing was then run again on the same clock tree database with adjustments of 0.55 on M2, 0.40 on M3, 0.25
on M4 and 0.15 on M5 to M7 (flow/scripts/global_route.tcl). Wire demand moved up by a third on M2:

.. list-table::
   :header-rows: 1

   * - layer
     - demand, 0.25 on every layer
     - demand, per-layer adjustments
   * - M2
     - 819,211 (45.9%)
     - 546,916 (55.3%)
   * - M3
     - 764,968 (31.9%)
     - 679,651 (36.9%)
   * - M4
     - 433,642 (23.5%)
     - 602,810 (32.6%)
   * - M5
     - 109,968 (5.9%)
     - 199,597 (9.5%)
   * - M6
     - 164,472 (12.9%)
     - 255,474 (17.5%)
   * - M7
     - 7,696 (0.6%)
     - 12,018 (0.8%)

Usage is demand over the derated resources, so it rises on M2 while the wires there fall. There is still no overflow,
and the total wire length is 1,727,420 um against 1,723,839. Setup before the stage's repair read -41.2 ps against
-51.2 ps, and after it -4.2 ps (TNS -21.8 ps) against -2.3 ps, with hold met at both corners.

Detailed routing was started once more on this database, on 8 threads, and stopped 13 minutes into its first pass.
At 30% of that pass it counted 8,384 violations, against 12,825 at the same point on the first global route, at the
same memory (41.1 GB). Whether the whole pass ends with far fewer M2 violations is the first thing the next run must
show.

Own checks and early sign-off on the global-routing database
-------------------------------------------------------------

These ran on 5_1_grt.odb while detailed routing went on:

- ``scripts/cell_mix.py``: SLVT 11.2% of 230,197 standard cells (at most 25%), core area 75,950 um2.
- ``scripts/scan_chains.py``: 16 chains, 23,441 scan flops, longest 1,466, no chain ending on a synchronizer's
  first stage (the length is the listed miss ``scan_chain_length``).
- ``flow/scripts/clock_report.tcl``: the same figures as on 4_cts, since the tree did not change and the report uses
  the placement estimate.
- ``signoff run --early``: placement (taps), sdc, constrained and exceptions pass, with 169,420 timed endpoints
  and 20 exceptions.

Not run on this design
----------------------

The routed checks of the sign-off command (routing, antenna, grid, parasitics, slack in all three modes at both
corners, clocks, electrical, power, IR drop, DRC and LVS, equivalence and the RTL match of the final netlist,
structure, crossings and gate-level simulation) and the own scan shift simulation on the final netlist did not run,
because detailed routing did not finish. The scan shift simulation passed on netlists written from 3_place and, with
the clock tree's net names corrected by hand in a scratch copy, from 4_cts (10 to 11 minutes in Icarus).

Next
----

- Detailed routing needs about 50 GB at this size: the machine needs swap, or the design fewer cells.
- The macro clock buffers should stand at their taps, SLVT and larger, so that the macros' clock arrives ahead of
  the registers (design review R8); that removes most of the 2,194 hold buffers of the clock tree stage.
- The trunk and the first tree levels take about 190 ps at the kit's wire estimate; routed parasitics decide whether
  the 350 ps insertion limit needs a shorter trunk (a clock pin nearer the middle is not allowed by the floorplan).
- The clock tree scripts should name nets apart from their buffers, so that the rename before detailed routing
  finds nothing.
- Global placement removed the port buffer of ``scan_out[1]``, whose tie it shared, so the stitch joined the port
  straight to a flop that also drives logic; the electrical check would flag it. scan_stitch.py now gives such a
  port a buffer of its own. That was seen on a copy of 3_2_place_iop.odb with the port buffer removed, not in a run.

Detailed routing on the second global routing
---------------------------------------------

A second detailed routing ran on the database of the second global routing, in a flow variant of its own, on 8
threads. Pin access took 15 minutes. The first pass took 74 minutes and ended with 53,600 violations, against 70,199
from the first global routing, with 1.34 m of wire and 2.40 million vias:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    333      0     98      0     23      0      2      0
   EOL                  0      0   2479      0    240      0    139      0      2      0      2      0      0
   Metal Spacing      146      0   1045      0   2179      0    260      0     21      0     36      0      2
   Recheck             40      0  13804      0   7594      0   1350      0    132      0     31      0      2
   Short                0      4   3071     69    429     26    270     12     90      7     53      3      0
   eolKeepOut           0      0  17874      0    905      0    800      0     21      0      6      0      0

The second pass reached 60% with 28,285 violations after about an hour, while trial-4's placement and tree shared
the machine and 16 GB of swap were in use. It was stopped there to give trial-4's detailed routing the memory. The
M2 end-of-line keep-out and the rechecks beside cell pins are two thirds of what is left, so M2 pin access, not
global congestion, is what the router spends its time on.
