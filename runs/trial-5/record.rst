Trial 5: two lanes, padded cells, first routed design and whole sign-off run
============================================================================

Trial-4 left three misses that all came from the size of the four-lane design: 239,501 cells against the 150,000
that the limits allow, 23,586 scan flops for 16 chains of at most 1,000, and a detailed routing that did not finish
in a working period. The specification accepts two to four lanes with the move time scaled, and the bench already
passed at two lanes, so this run builds the block with ``LANES = 2`` (commit ef83c4a). It also pads every cell by one
site in detailed placement (commit 53c1dee), since two thirds of trial-4's first-pass routing violations were M2
end-of-line keep-outs between the pins of abutting cells. The rest of the flow is trial-4's.

The run went from a clean build folder to GDS in two hours on 8 threads (clock tree and global routing on 8,
detailed routing on 12), and ``make signoff`` then ran the whole sign-off command and the project's own checks.

Stage times and sizes
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 11 min
     - 142,182 cells (128,365 without buffers and ties, as signoff size counts them)
   * - floorplan and scan swap
     - 11 min
     - core 290.1 x 181.4 um, 52.0%, 14,940 flops swapped for SDFHx1
   * - placement
     - 14 min
     - 16 chains of 933 or 934 flops; detailed placement moved cells 0.3 um on average, 19.3 um at most
   * - clock tree, divider, repair, hold crossings
     - 8 min
     - setup +1.4 ps, hold met; 1,628 hold buffers (1,416 in repair, 140 and 72 in the one-corner hold sessions)
   * - global routing with its repair
     - 11 min
     - no overflow, 1.18 m of wire; setup -12.1 ps, TNS -101.7 ps, hold met, 137 more hold buffers
   * - detailed routing, fill
     - 58 min
     - 0 violations after 7 iterations, 0.92 m of wire, 1.46 million vias, peak 44.5 GB
   * - final report and GDS
     - 7 min
     -

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 35201.    (first pass, 13 min 47 s)
   [INFO DRT-0199]   Number of violations = 3370.     (19 min 14 s)
   [INFO DRT-0199]   Number of violations = 2152.     (8 min 26 s)
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:00:03, elapsed time = 00:46:14, memory = 36794.59 (MB), peak = 44476.51 (MB)

.. list-table::
   :header-rows: 1

   * - figure
     - trial-4 (four lanes, no padding)
     - trial-5 (two lanes, one site of padding)
   * - cells after global routing
     - 232,279
     - 138,115
   * - M2 use at global routing
     - 55.3%
     - 51.2%
   * - violations after the first pass
     - 54,890 (45 min)
     - 35,201 (14 min)
   * - second pass
     - not past 10% in 1 h 40 min
     - 3,370 in 19 min
   * - end
     - stopped
     - 0 violations in 46 min

The first pass still leaves 11,079 M2 end-of-line keep-outs, but the later passes now clear them.

Clock tree
----------

``flow/scripts/clock_report.tcl`` on 6_final with the flow's extracted parasitics (no OCV derate):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (latest register)
     - skew
   * - clk
     - SS
     - 345.4 ps (limit 350)
     - 45.8 ps (limit 80)
   * - clk
     - FF
     - 244.6 ps
     - 37.2 ps
   * - clk_axi
     - SS
     - 316.6 ps (limit 420)
     - 10.8 ps
   * - clk_axi
     - FF
     - 217.5 ps
     - 8.5 ps

At global routing, on the placement estimate, the same script read 415.2 ps of insertion on clk at SS, so the
estimate (clock wires at M5's resistance) is 70 ps pessimistic against the routed tree. The margin at SS is only
4.6 ps, and a 5% late derate on the tree would take the latest register to about 363 ps. The macros' clock arrives
between 313.9 and 351.8 ps at SS, inside the registers' spread of 299.5 to 345.4 ps, so R8 (macros clocked ahead of
the registers that drive them) is still not met by the macro buffers alone.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/srp.toml -j 10`` (48 minutes) and then the own checks. The command's
verdict was SIGNOFF FAIL with 21 checks passed, 8 failed and 5 not applicable:

.. code-block:: text

   PASS  size         2 of 2 items passed, 63 s
   PASS  placement    4 of 4 items passed, 70 s
   FAIL  structure    4 of 6 items passed, 86 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 518 s
   PASS  power        3 of 3 items passed, 1028 s
   PASS  crossings    8 of 8 items passed, 1108 s
   FAIL  electrical   9 of 19 items passed, 1418 s
   FAIL  slack        48 of 54 items passed, 1423 s
   PASS  drc          3 of 3 items passed, 1763 s
   FAIL  rtl          3 of 6 items passed, 1784 s
   FAIL  ir           0 of 2 items passed, 1851 s
   FAIL  gatesim      0 of 20 items passed, 1935 s
   FAIL  clocks       18 of 21 items passed, 2286 s
   PASS  routing      6 of 6 items passed, 2868 s
   ERROR record       0 of 1 items passed, 0 s

Lock, design, bench, coverage (99.6% lines, 99.1% branches), mutants (93% / 70%), macros, corners, parasitics, sdc,
constrained, exceptions and goals passed too. The own checks passed six of seven: scan chains (16, longest 934),
the scan shift simulation through every chain on 6_final.v, clk at FF, the Vt mix, the floorplan check and the
four-state simulation. clock_report at SS failed only because clk insertion, listed as a miss from global routing,
now passes.

What failed, and what followed:

- gatesim: every run failed in its first cycles from random and all-ones starts. The block's outputs carry the start
  state until the reset reaches the second synchronizer stage, and the bench's scheduler and AXI master took them as
  transfers. The two models now stay in their own power-on reset until rst_n or axi_rst_n is first released (commit
  a7b3e61).
- structure: eight unread inputs (gram_index[14:11], the AXI byte-address bits) and two response bits that are always
  zero, all as the interface specification defines them; listed under [[allow]].
- slack: setup -20.0 ps at SS in func and bist (89 endpoints in lane 1's multiply-accumulate), hold -1.4 ps at FF on
  a scan input and -6.3 ps at FF in shift (40 endpoints from s_axi_wdata). The flow's own view after global routing
  read -12.1 ps.
- electrical: max slew over 320 ps on 89 pins at SS; scan_in[0], [7] and [9] reach logic without a port buffer.
- clocks: clock slew 72.0 ps at TT on 5 register clock pins against 60.
- ir: 13.8% on VSS and 5.6% on VDD against 2%. The worst points lie in the macro rows at the north and south edges,
  farthest from the SoC's straps, and the macros draw 143 of the 197 mW.
- rtl: 261 registers, 16 macro inputs and axi_phase differ in the random runs, with 944 RTL and 719 netlist
  registers left without a partner. equiv passes and the bench passes on the final netlist, so the differences may
  come from unpaired start states; this has not been traced.
- record: no recorded row yet; the next whole run writes runs/signoff.csv.

Second whole run
----------------

``signoff run signoff/srp.toml -j 10 --record`` on the same database with the commits up to 6822474 (the bench's
power-up fix, the [[allow]] entries and the pending rows) took 43 minutes:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 97 s
   PASS  gatesim      20 of 20 items passed, 1027 s
   OPEN  electrical   9 of 19 items passed, 1363 s
   OPEN  slack        48 of 54 items passed, 1371 s
   OPEN  rtl          3 of 6 items passed, 1542 s
   OPEN  clocks       18 of 21 items passed, 1910 s
   OPEN  ir           0 of 2 items passed, 1952 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN srp (not signed off): 23 passed; open: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open items carry the same figures as in the first run. The bench passes on the synthesized and the final netlist
from three random starts and from all ones in every run. runs/signoff.csv is the command's own record of this run
(written by --record), against which later whole runs are compared.

Not run or not judged
---------------------

- No ECO round ran on this database.
- The insertion and skew figures of the own script have no OCV derate.
- The layout picture (final.png) shows cells by unit; the reciprocal unit was placed in two pieces, west and east of
  lane 1's logic, which has not been traced.
