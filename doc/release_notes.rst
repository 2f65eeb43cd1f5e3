Release notes
=============

Release 1.1
-----------

Commit 5f8ce19, on which the release run ran; later commits change documents only. ASPIRING-SRP, the MU-MIMO SINR
and rate predictor, one flat instance in ASAP7 at 1.0 GHz, built with two lanes, 18 SRAMs under memory BIST, and 16
scan chains. Release 1.1 repairs release 1.0's known faults: its RTL
repairs the four faults at the reset ports and at accesses held by a search (design review V1 to V4), and its
specification gives 3 ns as the minimum ``rst_n`` length (V5).

How it was built
~~~~~~~~~~~~~~~~

Run trial-13 (runs/trial-13/record.rst): ``make final`` from an empty build folder, then ``make eco``, ``make
eco-route``, ``make eco2``, ``make eco2-route``, ``make eco-vt`` and ``make eco-metal`` stage by stage on the same
build folder over two sessions, then ``make views-parasitics views`` and ``make views-check`` on the variant
eco_metal, ``make signoff SIGNOFF_ARGS=--record`` (the views' parasitics and the views again, the whole sign-off run,
and the own checks), and the release run ``make signoff-command SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release``. Every stage is a committed make target and rebuilds from
committed files, but the chain did not run from a clean clone, and the flow inputs of the layout are those of
commit 3088265.

Verdict
~~~~~~~

``signoff run signoff/srp.toml --release`` on the variant eco_metal: **SIGNOFF PASS**, 30 checks passed (frozen,
antenna, levels and faults not applicable), with setup +12.6 ps at SS (func and bist), hold +3.7 ps at SS in shift
and +4.6 ps at FF, and the record check's 20 items equal to the recorded figures. The record run before it
(``make signoff SIGNOFF_ARGS=--record``) ended SIGNOFF PASS (29 passed) and ``make signoff: PASS``, with the own
checks 7 of 7, and the views' checks pass (``make views-check``). No item is pending.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- RTL: every port ready and valid is ANDed with its domain's port enable, the second and third reset stages; after a
  result, ``sch_cmd_ready`` stays low until the rate-table and results accesses that the search held are carried
  out; the AXI4-Lite side sees the core's port enable stretched by one ``clk`` cycle (commits fa07cd6 and 648ebd9).
- Specification: the minimum ``rst_n`` length is three ``clk`` cycles (3 ns); ``axi_rst_n`` keeps 4 ns.
- Views: the pins keep their edges and layers, but their order along each edge changed (the pin placer ran on the
  new netlist), and ``gram_*`` start at 121.8 um from the south edge of the west side. An SoC that placed release
  1.0 takes the new LEF abstract, pin order, Liberty models and SDC.
- Layout: the chain ends with a metal ECO (``make eco-metal``) that removes one VDD via stack next to a signal's
  line end, which the sign-off's routing check flagged on the Vt stage's database.

Deliverables
~~~~~~~~~~~~

- GDS, netlist (the final Verilog) and SPEF at SS and FF: built by ``make views`` into build/views/, not committed.
- LEF abstract with pin order, Liberty models (func and bist, SS and FF) and SDC (func, bist and shift): views/,
  equal to the build's (the sign-off's rebuilt check, 9 of 9). ``make views-check`` passes on them.
- Integration notes: doc/integration.rst. Interface specification: doc/interface.rst. Specification: doc/plan.rst.

Targets
~~~~~~~

Every target of the specification is met; the README's table gives each against trial-13's figure. In short:
setup +12.6 ps at SS and hold +3.7 ps at worst (SS, shift) in every mode, clk insertion 326.7 ps at SS with OCV (350 allowed)
and skew 70.3 ps (80), IR drop 1.28% on VSS and 0.78% on VDD (2%) at 134.5 mW, die area 54,699 um2 (54,700), SLVT
13.5% (25%), 16 scan chains of at most 910 flops (1,000), BIST march 2,570 cycles (30,000), a move on an
eight-station group 2,441 cycles at two lanes (3,200), 137,688 cells in synthesis (150,000).

Open items
~~~~~~~~~~

No pending row: nothing of the sign-off or of the own checks fails. Weaknesses that stay open:

- The chain ran stage by stage on one build folder and not from a clean clone; it takes about 6 hours and a half on
  the machine that built it.
- The ECO rounds' incremental detailed routing meets DRT-1231 on untouched nets, so each round routes the whole block
  again along its guides; the second round's decisions assume that unchanged nets keep the sign-off's parasitics,
  which the full routing does not keep. The Vt stage and the sign-off judged the result.
- The metal ECO names the shapes that it removes, so a chain that routed differently stops there instead of cutting
  something else; the router reported no violation where the sign-off found the marker.
- The ECO's skew step's query after a delayed leaf (commit 6b45767) has not run: no round of trial-13 delayed a leaf.
- The two-port SRAM's own view draws 5.51 mW, 1.01 mW above the 4.5 mW at which the specification states the IR
  target; the IR analysis counts the view's figure and meets 2% with it.
- Six mutants survive the bench; reading the RTL shows why none changes a result (README, Open items).
- Accuracy (design review S1): 2.65 dB on a pool correlated to 0.999 at G/a = 2^14, up to 23 dB for collinear
  stations at G/a = 2^16 after repeated rejected trials, and up to 26.3 dB over positive definite Gram blocks at
  G/a = 2^16 with pairs correlated to 0.99 or more (specification, Number formats).
- The drc check runs the deck on 114 of the die's 570 windows, as in every run; no marker in them.

Known faults
~~~~~~~~~~~~

None is known. The bench runs that found release 1.0's faults pass on this release's RTL and, in the gate-level
bench, on its final netlist.

Release 1.0
-----------

Tag v1.0, commit 98544ca. ASPIRING-SRP, the MU-MIMO SINR and rate predictor, one flat instance in ASAP7 at 1.0 GHz,
built with two lanes, 18 SRAMs under memory BIST, and 16 scan chains.

How it was built
~~~~~~~~~~~~~~~~

From a clean clone with an empty build folder, by the committed Makefile targets, stage by stage: ``make final eco
eco-route eco2 eco2-route eco-vt``, then ``make signoff`` (the views' parasitics and the views of the variant eco_vt,
and the own checks), then the release run ``make signoff-command SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` and ``make
views-check``. The clone began at commit d8519bd and took main's later commits before its last session, since they
change no build input (bench cases and docs only); the release run judged commit 98544ca. The chain took about 11
hours over three sessions; a stage that a session's end stopped ran again from its start. runs/release/record.rst
gives the stages, their times and the verdicts.

Every database of the release build equals the one that trials 8 to 12 built in steps (the same final netlist and the
same SPEF apart from its date line at every stage, the same detailed-routing violation counts at every iteration), so the flow
repeats exactly at its pinned thread counts, and the release's figures are trial-12's.

Verdict
~~~~~~~

``signoff run signoff/srp.toml --release`` on the release build's variant eco_vt: **SIGNOFF PASS**, 30 checks passed
(frozen, antenna, levels and faults not applicable), with setup +7.2 ps at SS and hold +2.1 ps at FF in every mode,
and the record check's 18 figures equal to the recorded ones. The own checks pass 7 of 7 (``make signoff-scripts``),
and the views' checks pass (``make views-check``). No item is pending. ``make signoff SIGNOFF_ARGS=--record`` on
the built stages then ended SIGNOFF PASS (29 passed) and ``make signoff: PASS``, and wrote runs/signoff.csv byte
for byte as committed.

Deliverables
~~~~~~~~~~~~

- GDS, netlist (the final Verilog) and SPEF at SS and FF: built by ``make views`` into build/views/, not committed.
- LEF abstract with pin order, Liberty models (func and bist, SS and FF) and SDC (func, bist and shift): views/,
  equal to the release build's (the sign-off's rebuilt check, 9 of 9). ``make views-check`` passes on them.
- Integration notes: doc/integration.rst. Interface specification: doc/interface.rst. Specification: doc/plan.rst.

Targets
~~~~~~~

Every target of the specification is met; the README's table gives each against the release run's figure. In short:
setup +7.2 ps at SS and hold +2.1 ps at FF in every mode, clk insertion 328.2 ps at SS with OCV (350 allowed) and
skew 75.8 ps (80), IR drop 1.39% on VSS and 0.78% on VDD (2%) at 134.6 mW, die area 54,699 um2 (54,700), SLVT 13.9%
(25%), 16 scan chains of at most 909 flops (1,000), BIST march 2,570 cycles (30,000), a move on an eight-station group
2,441 cycles at two lanes (3,200), 137,429 cells in synthesis (150,000).

Open items
~~~~~~~~~~

No pending row: nothing of the sign-off or of the own checks fails. Weaknesses that stay open:

- The release chain has not run as one ``make signoff`` command in one go: it takes about 11 hours, more than a
  session, and ran stage by stage. ``make signoff`` with ``--release --record`` together is refused by the sign-off
  command; a release is judged by a run of its own after the record.
- The ECO's skew step, in a later round, checks a leaf again after its delay buffer with arrivals that the edit left
  stale, so that re-check judged nothing in trial-11's round; the Vt stage and the sign-off judged the result.
- A second-round repair times what it touches with the placement estimate; the Vt stage closed the last picoseconds
  with the sign-off's parasitics (design review U7).
- The two-port SRAM's own view draws 5.51 mW, 1.01 mW above the 4.5 mW at which the specification states the IR
  target; the IR analysis counts the view's figure and meets 2% with it.
- Six mutants survive the bench; reading the RTL shows why none changes a result (README, Open items).
- Accuracy (design review S1): 2.65 dB on a pool correlated to 0.999 at G/a = 2^14, up to 23 dB for collinear
  stations at G/a = 2^16 after repeated rejected trials, and up to 26.3 dB over positive definite Gram blocks at
  G/a = 2^16 with pairs correlated to 0.99 or more (specification, Number formats).
- The drc check runs the deck on 114 of the die's 570 windows, as in every run; no marker in them.

Known faults
~~~~~~~~~~~~

Simulations at the ports after the release found four faults in its RTL and one in its minimum reset length
(design review rows V1 to V5). An integration that keeps the resets longer than the minimum and leaves a few cycles
between a result and the next command does not meet them.

- At the minimum reset lengths (2 ns for ``rst_n``, 4 ns for ``axi_rst_n``), ``gram_ready``, ``sch_res_valid`` and
  the AXI4-Lite readies and valids stay high for one or two edges after the second synchronizer stage falls. A Gram
  word can be taken and then dropped, a discarded command's result can be offered after the release, and a B or R
  beat can reach a master that was reset with the block.
- A rate-table write held by a search behind a held read, or a held results read, is overtaken by a command
  accepted within a few cycles of the result: the write misses the next search, and the read returns zero.
- A core reset that the first stage samples only once can be missed by the AXI4-Lite side, which then carries out
  an accepted rate-table write and answers OKAY.
- With a reset that the first stage samples once, ``sch_cmd_ready`` and ``sch_res_valid`` reopen in the cycle in
  which the logic resets, so a command can be taken and lost, or a discarded result taken.
- The minimum ``rst_n`` length of 2 ns is too short. A 2 ns core reset that the first stage samples at its last
  edge only leaves ``gram_ready`` and ``sch_cmd_ready`` open at the first edge after the release, so a command taken
  there gets no result, and a Gram word taken there lets a later search read a partial set. ``rst_n`` must be low for
  at least 3 ns.

Release 1.1 repairs the first four (bench runs ``reset_ports`` and ``held_next``) and gives 3 ns as the minimum
``rst_n`` length.

