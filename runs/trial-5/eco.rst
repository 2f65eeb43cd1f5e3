Trial 5, ECO round 1: timing repair on the routed database
==========================================================

``make eco`` (mk/eco.mk, flow/scripts/eco_shift_hold.tcl and eco_timing.tcl, commit 71b9d60 with bceefea) copied
trial-5's routed base database into the variant ``eco`` and repaired it with sign-off's extracted parasitics
(SS.spef and FF.spef of the first whole run), then routed the touched nets again and wrote the variant's GDS.

- Shift-mode hold was measured in a session of its own with constraints/shift.sdc at the fast corner (-6.05 ps
  against sign-off's -6.29 ps) and 51 delay buffers went in front of 49 endpoints, mostly in u_regs. The session
  leaves test_mode free, because with it held at 1 OpenSTA passes no edge through the divider's gate and the AXI
  registers go untimed there; it adds no exception.
- The main session buffered scan_in[0], [7] and [9], upsized the one clock leaf buffer over 60 ps at SS
  (clkbuf_leaf_264, BUFx8 to BUFx16f), ran repair_design (63 buffers), setup repair with a 15 ps margin (95 cells
  resized, 86 of them Vt swaps) and hold repair with a 5 ps margin, and legalized with the unchanged 138,017 cells
  locked (215 cells moved, 15 um at most). Wires of 2,661 nets were destroyed and routed again.
- Detailed routing took 33 minutes (5,199, 190, 65, 1, 0 violations) and peaked near 45 GB.

``signoff run signoff/srp.toml -D variant=eco --only slack,electrical,clocks,routing`` finished slack and
electrical and was stopped before clocks and routing:

.. list-table::
   :header-rows: 1

   * - item
     - trial-5
     - ECO round 1
   * - setup at SS (func, bist)
     - -20.0 ps, 89 endpoints
     - -44.5 ps, 52 endpoints
   * - hold at FF (func, bist)
     - -1.4 ps
     - +0.4 ps
   * - hold in shift at FF
     - -6.3 ps
     - +0.4 ps
   * - max slew at SS / FF / TT
     - 89 / 83 / 53 pins
     - 6 / 0 / 0 pins (worst 399.8 ps)

Setup got worse because repair_design was free to use the HB1xp67 delay cells that the flow excludes: the worst path
(inverse_data[204] to u_mac.imag_addend_q[80]) runs through two of them, which also hold the six remaining slew
misses. Commit 476c9f2 gives the script the flow's dont-use list; that round has not run. The ECO session's own
timing read +15.2 ps of setup before routing, and hold within 1 ps of margin, so the next round needs more hold
margin than 5 ps.

The variant eco is not what ``make signoff`` judges; signoff/srp.toml still names the base variant.

ECO round 2
-----------

``make eco ECO_THREADS=12`` with the dont-use list (commit 476c9f2) ran the same steps on trial-5's routed database,
with the parasitics of the second whole run. It inserted 51 delay buffers for shift-mode hold, upsized the same clock
leaf buffer, fixed 64 slew misses with 65 buffers, resized 74 cells for setup (56 of them Vt swaps) and added 6 hold
buffers. 7,041 cells were new or resized, 2,561 nets were routed again, and detailed routing went from 4,714
violations to 0 in 27 minutes.

``signoff run signoff/srp.toml -D variant=eco --only slack,electrical,clocks -j 12``:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 588 s
           fail pending/*: nothing fails under the pending row srp:electrical: remove the row
   OPEN  slack        52 of 54 items passed, 590 s
           fail setup/func/SS: -0.001976 ns (at least 0), gen_lane[1].u_lane/stage_l[0][8]$_SDFF_PP0_/QN to gen_lane[1].u_lane/u_mac.imag_two_q[9]$_SDFF_PP0_/D; 2 of 31717 endpoints miss, by 0.002627 ns in all

.. list-table::
   :header-rows: 1

   * - item
     - trial-5
     - ECO round 2
   * - setup at SS (func, bist)
     - -20.0 ps, 89 endpoints
     - -2.0 ps, 2 endpoints
   * - hold, every mode and corner
     - -1.4 ps at FF, -6.3 ps at FF in shift
     - met
   * - slew, port buffers
     - 89 pins over at SS, three scan inputs unbuffered
     - met
   * - clock slew at TT
     - 72.0 ps on 5 pins
     - met (clocks: 21 of 22 items, the one failing item being the pending row that no longer applies)

signoff/pending keeps the slack, electrical and clocks rows, because ``make signoff`` judges the base variant.
Routing, DRC, LVS, equivalence and the rest have not run on the eco variant.
