ASPIRING-SRP integration notes
==============================

The block is one flat hard macro, ``srp_top``, built in ASAP7 for a 1.0 GHz core clock. The SoC places it from the
views below. Ports, registers and protocols are in the interface
specification (doc/interface.rst), and clocks, resets, test and floorplan in the specification (doc/plan.rst). These
notes cover what the SoC needs beyond them to place, clock, reset, power and test the block.

The design is signed off in run trial-13 (runs/trial-13/record.rst): its routed database, the variant eco_metal,
ended SIGNOFF PASS in the whole sign-off run and in the release run (release 1.1, doc/release_notes.rst), and the
views in views/ are written from it. The clock, scan, power and
IR figures below, named after trial-13, are that database's. Other figures come from run trial-6
(runs/trial-6/record.rst) unless another run is named.

Placement and pins
------------------

The die is 294.462 x 185.760 um, origin at the south-west corner, and the block is never rotated. Signal pins sit on
M4 (west and east edges) and M5 (south edge). The supply pins are the M9 straps.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order from the south-west end
     - layer
   * - west
     - ``clk`` and ``rst_n`` at 50.0 um from the south edge, then ``gram_*`` from 121.8 um up
     - M4
   * - east
     - ``sch_*``, 100 pins
     - M4
   * - south
     - ``s_axi_*``, ``axi_phase``, ``axi_rst_n``, ``scan_*``, ``bist_*`` and ``test_mode``, 154 pins, all east of
       the south macro row
     - M5
   * - top
     - 54 ``VDD`` and 55 ``VSS`` straps
     - M9

The pin order file (views/srp_top.pins) lists every pin with its edge, its centre along that edge in um from the
south-west end, and its layer. It is written from the routed database by query, and the pin check compares it with
the LEF.

The LEF abstract obstructs M1 to M9 over the whole die, except the M9 supply straps, which are pins. The block
therefore leaves no metal layer to the SoC: nothing may be routed over it, and the SoC grid reaches the block only
through vias onto the M9 straps from the layer above. Keep a halo of 2 um around the block to the SoC's cells, as
the block keeps around its own macros.

Clock
-----

``clk`` is the only clock pin. The SoC drives it from its clock generator at the south-west corner. The block was
timed with a BUFx2_ASAP7_75t_R at the pin, as every input. The pin's capacitance is in the Liberty models, and the
slew that this driver gives there has not been measured yet. Inside, a trunk of two SLVT buffers (BUFx16f) carries
the clock to the middle of the block, where the tree starts.

For clock balancing, the SoC treats the ``clk`` pin as a sink with the block's insertion delay. The Liberty models
give it as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``, without OCV and without the SoC's driver.
With the 5% OCV derate the registers' clock arrives within these bounds (trial-13, flow/scripts/clock_report.tcl on
the routed eco_metal database with its extracted parasitics; the spread on clk is 70.3 ps at SS and 57.5 ps at FF,
against 80):

.. list-table::
   :header-rows: 1

   * - corner
     - clk, earliest / latest register
     - clk_axi, earliest / latest register
   * - SS, 0.63 V, 100 C
     - 256.4 / 326.7 ps
     - 297.9 / 308.0 ps
   * - FF
     - 183.8 / 241.3 ps
     - 205.2 / 214.2 ps

The insertion to the register that the port budgets count from is written by the views' build into
build/views/objects/constraints_MODE.facts (``reference`` lines) at SS.

clk_axi and axi_phase
~~~~~~~~~~~~~~~~~~~~~

``clk_axi`` is internal. An ICG in ``srp_clock_div`` passes every second ``clk`` edge, so ``clk_axi`` runs at
500 MHz and rises with ``clk``. ``axi_phase`` comes from a twin of the divider's toggle register and is high in the
``clk`` cycle that ends with a ``clk_axi`` rising edge.

The SoC's AXI4-Lite master runs on ``clk``. It drives ``s_axi_*`` and samples the block's ``s_axi_*`` outputs only
at the ``clk`` edge that ends a cycle with ``axi_phase`` high. Every AXI4-Lite path between the master and the block
therefore has two ``clk`` cycles, and the SoC's SDC states it for the ``s_axi_*`` pins of each instance (here
``u_srp``):

.. code-block:: tcl

   set_multicycle_path -setup 2 -through [get_pins u_srp/s_axi_*]
   set_multicycle_path -hold 1 -through [get_pins u_srp/s_axi_*]

The Liberty models put every
``s_axi_*`` arc on ``clk`` with the clock path through the divider's gate, so the two-cycle paths hold only together
with this exception. ``axi_phase`` itself is a one-cycle output of ``clk`` with an 800 ps budget.

Resets
------

Both resets are asynchronous and active low at the pins, and each is synchronized by three flops in its own domain.
The SoC needs no synchronizer of its own. Each pin's route inside the block is bounded to one cycle of its domain
(1 ns for ``rst_n``, 2 ns for ``axi_rst_n``), and neither has a hold requirement.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone, it
   * - ``rst_n``
     - 3 ns (three ``clk`` cycles)
     - discards the open Gram set, a command and its search, and any result not taken. It clears PERF, empties the
       ranked list (ranked count 0), and clears ``bist_done``, ``bist_fail`` and BIST_MAP. The AXI4-Lite readies
       fall, and an accepted access to the rate table or the results is answered with SLVERR, also for a shorter
       pulse that the first stage samples once, because the AXI4-Lite side sees the core reset stretched to two
       ``clk`` cycles. Registers in the AXI domain keep their values.
   * - ``axi_rst_n``
     - 4 ns (two ``clk_axi`` cycles)
     - returns A_REG, NOISE, MOVE_LIMIT, MCS_THR_k and STATUS.bad_opcode to their reset values, and drops any access
       in progress. PERF, BIST_MAP and the other STATUS fields keep following the core. ``sch_cmd_ready`` is low from
       the second ``clk_axi`` edge with ``axi_rst_n`` low until the AXI domain leaves reset, and a command taken
       before that edge copies the values from before the reset. A running search finishes with the register copies
       that it took.

``rst_n`` needs three cycles because a pulse of two may be sampled by the first stage at its last edge only. The
second stage then falls one edge after the release, too late to close ``gram_ready`` and ``sch_cmd_ready`` at the
first edge with the reset high, where the sounding engine and the scheduler may already offer a transfer. Three
cycles are sampled at least twice, so every port is closed at that edge. ``axi_rst_n`` keeps two ``clk_axi`` cycles,
because an AXI4-Lite master raises a valid only at a ``clk_axi`` edge after the reset is high, and the AXI4-Lite ports
are closed by then.

At power-up ``rst_n`` must be released at least four ``clk`` cycles before ``axi_rst_n``, so that ``clk_axi`` has a
defined phase when the AXI domain leaves reset.

Every port ready and valid is its register ANDed with the port enable of its own domain's reset synchronizer, the
second and third stages together (``gram_ready`` and ``sch_res_valid`` with the core reset's, the AXI4-Lite readies
and valids with the AXI reset's, and ``sch_cmd_ready`` with both). Each is low from the second edge of its domain's
clock with the reset low, also for a pulse that the first stage samples once, and rises one cycle after the logic
behind it leaves reset. Until that second edge at power-up the readies and valids
are unknown, and the data outputs, ``bist_done`` and ``bist_fail`` until the fourth edge, so the scheduler and the
AXI master ignore the ports while in their own reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``bist_mode``
     - ``scan_en``
     - clocks
   * - functional (func)
     - 0
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``clk_axi`` 500 MHz
   * - memory BIST (bist)
     - 0
     - 1
     - 0
     - as functional
   * - scan shift (shift)
     - 1
     - 0
     - 1
     - ``clk`` 100 MHz

``test_mode`` and ``bist_mode`` are static. ``bist_mode`` changes only while the block is idle, never during a
search. In ``test_mode`` the divider's gate is held open, so every register runs on ``clk``, and the collars hold
the macros' write enables low, so that contents left by a BIST pass stay known through shift and capture. Each mode's
SDC has these values as case analysis.

Memory BIST
-----------

With ``bist_mode`` high, a rising edge of ``bist_start`` (registered) starts one March C- pass over all 18 macros in
parallel, with solid backgrounds of zeros and ones. ``bist_done`` rises at the end, and ``bist_fail`` with it if any
compare failed. Both are sticky until the next start and also read as STATUS[1] and STATUS[2]. BIST_MAP (0x0060)
gives the failing macros of the last march: bits 0 to 7 the Gram banks, 8 to 15 the inverse macros, 16 the rate
table and 17 the results macro. A core reset clears PERF, empties the ranked list (ranked count 0), and clears
``bist_done``, ``bist_fail`` and BIST_MAP. A march takes 2,570 ``clk`` cycles (testbench run ``bist``, trial-13 sign-off), against
a limit of 30,000.

BIST overwrites every macro. After a march the SoC writes the rate table and the Gram words of every tone group
again before the next search, and the ranked results read zero or stale data until then.

Scan
----

The block has 16 chains, ``scan_in[i]`` to ``scan_out[i]``. They hold 14,546 scan flops, 909 or 910 each (trial-13),
stitched in placement order after global placement. Every scan flop inverts, because SDFHx1 has only QN, so the
fourteen chains of 909 flops invert and the two of 910 (chains 14 and 15) do not. The order of the
flops in each chain is the one that ``make signoff-scan-chains`` reports from the routed database. Shift runs at
100 MHz with ``test_mode`` and ``scan_en`` high, and the tester drives and strobes every pin on ``clk`` with 2 ns on
each side. No scan flop has an asynchronous reset, so capture needs no reset control.

Power
-----

``VDD`` (0.63 V at SS) and ``VSS`` are the block's M9 straps, 1.7 um wide and 5.4 um apart for each net, running
north to south. The block's grid has rails on M1 and M2, a mesh on M5 and M6, and the top mesh on M7 to M9.

The block's IR analysis assumed that the SoC grid above has east-west straps 50 um apart for each rail, VDD and VSS
alternating 25 um apart, each joined to every M9 strap of its net where they cross. That gives 212 feed points on
``VDD`` and 162 on ``VSS``, listed in the sign-off configuration ([power] sources). Static drop reached 1.28% on
``VSS`` and 0.78% on ``VDD`` against 2%, with the block drawing 134.5 mW on the testbench's workload run (trial-13
sign-off, ir and power). The analysis takes the straps at the offsets in the sign-off configuration, which leave no
part of the block more than 42 um from a feed row of each rail. The SoC's own drop adds to the block's, so the 2% is shared between the
levels.

Port budgets
------------

Every functional input is registered at the port, and every output comes from a register, the readies and valids
through one AND gate with their domain's reset synchronizer. The budgets count from the block's clock arrival at its
port registers, with every input driven by a BUFx2_ASAP7_75t_R and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, in
     - outside, out
   * - ``gram_*``
     - clk
     - 450 ps
     - 450 ps
   * - ``sch_*``
     - clk
     - 400 ps
     - 500 ps
   * - ``s_axi_*``
     - clk_axi (two clk cycles at the SoC)
     - 800 ps
     - 800 ps
   * - ``axi_phase``
     - clk
     -
     - 800 ps
   * - ``bist_start``, ``scan_in``, ``bist_done``, ``bist_fail``, ``scan_out`` in func and bist
     - clk
     - 500 ps
     - 500 ps
   * - every pin in shift
     - clk at 100 MHz
     - 2 ns
     - 2 ns

Views
-----

``make views`` writes every view into build/views/ from the routed database of the ECO variant and the sign-off's
extracted parasitics of it (``VIEWS_PARASITICS``). The small views are kept in views/, and the sign-off's rebuilt check
compares them with those just built. Each names its generator and the commit of the design's sources in its header.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corners and modes
   * - layout, merged as DRC and LVS read it
     - build/views/srp_top.gds
     -
   * - LEF abstract and pin order
     - views/srp_top.lef, views/srp_top.pins
     -
   * - timing models
     - views/srp_top_MODE_CORNER.lib
     - func and bist, at SS and FF
   * - netlist
     - build/views/srp_top.v
     -
   * - parasitics
     - build/views/srp_top_SS.spef, build/views/srp_top_FF.spef
     - SS, FF
   * - constraints
     - views/srp_top_MODE.sdc
     - func, bist, shift

Each timing model comes from one OpenSTA session of its own mode and corner, so no corner's clock latency leaks
into another. The models are written without the SDC's driving cells, because the SoC brings its own driver to every
pin. They hold, for every input, setup and hold against ``clk``, for every output the clock-to-output delay as a
table of load, the capacitance of every pin, the insertion on ``clk``, and the die area and the leakage of the corner.
The SDC files are the mode's constraints as the session read them, with the port budgets resolved to their reference
registers and each exception with its reason.

What the models leave out:

- OCV inside the block. The arcs carry no derate, and a derate that the SoC puts on them is not the block's 5% on
  each of its own paths.
- Input slew. Setup and hold are scalars, so an input driven with a slower edge than the characterization assumed
  sees a later first gate than the model shows.
- The early clock-to-output delay. Only the late arc is written, so hold at the SoC's registers behind a block output
  reads optimistic by the spread of that path, about 30 ps at SS, and more on ``sch_cmd_ready``.
- Paths that start and end outside the block. There are none, because every input is registered and every output
  comes from a register (the readies and valids through one AND gate with a reset synchronizer flop), so the models
  hold no combinational arc.
- The two-cycle AXI4-Lite paths and the bound on the resets. The SoC's SDC states them (see Clock and Resets).
- The block's credit for clock reconvergence pessimism (CRPR). The block's own port timing counts each budget from a
  reference register inside it, whose clock path shares the trunk with the registers behind the port, and for the
  AXI4-Lite ports the divider's gate and the clk_axi tree too; the block's timing takes the early and late spread of
  that common part back. A model has no such register, and at the SoC the master's register shares no clock path
  inside the block, so the model reads those ports up to the credit more pessimistic than the block. On trial-13's
  views (make views-wrapper) the credit is up to 12.9 ps at the AXI4-Lite ports (hold at
  ``s_axi_arvalid``: 137.2 ps in the block, 124.3 ps without the credit, 123.5 ps through the model), and 0 ps at
  the ports on clk that the check compares.

Checks of the views
-------------------

``make views-check`` runs two checks, and ``make views-bad`` shows that each fails on a damaged copy of the views.

- ``views-ports``: the LEF pins and the Liberty pins match the ports of rtl/srp_top.sv by name, direction and width,
  the supply pins are on M9, the obstructions cover M1 to M9, the pin order file lists exactly the LEF's pin shapes,
  and every signal pin is on the side that the interface specification gives.
- ``views-wrapper``: a wrapper (tests/cases/views_wrapper) instantiates the block from its Liberty model, with the
  ports driven and loaded as above and the budgets counted from the block's reference register. It is timed in
  OpenSTA at SS in func and bist. Without derates, each port's worst setup and hold slack through the model must lie
  within 15 ps of the block's own with its parasitics: at most 15 ps above the block's slack, and at most 15 ps below
  the block's slack without the CRPR credit, which the block's session measures for each port by timing it once more
  with the removal off. With the 5% derates the wrapper must have no negative slack. The damaged copy makes one input
  need 500 ps more setup (the model pessimistic) and one AXI4-Lite input 100 ps less hold (the model optimistic),
  and the check fails on both.

Open items
----------

- Trial-13's database was built stage by stage on one machine's build folder, not from a clean clone
  (runs/trial-13/record.rst).
- Trial-13's views pass ``make views-check``: in the wrapper check, 519 port slacks compared in func and in bist, the
  largest difference -12.4 ps (setup at ``scan_out[0]``), and with derates the worst setup 45.6 ps and the worst
  hold 48.1 ps. Without the allowance for the CRPR credit, hold at ``s_axi_rready`` would read 15.2 ps below the
  block's own (90.2 against 105.3 ps), over the tolerance; the block's slack without the credit is 92.4 ps. On
  trial-5's views,
  setup at six scan inputs read 15 to 38 ps better through the model, most likely the slew of the port driver at the
  first gate that the scalar arcs leave out.