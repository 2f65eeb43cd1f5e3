# ASPIRING-SRP

ASPIRING-SRP is the MU-MIMO post-precoding SINR and rate predictor of a Wi-Fi 7 access point SoC. The MU scheduler
sends it a pool of up to 16 candidate stations; the block searches for the best group of up to eight, predicts the SINR
of every member on 32 tone groups from the Gram matrix of the pool, maps it to capacity and an MCS (0 to 13), and
returns the group with its MCS fields and a score. One instance is built flat in ASAP7 at 1.0 GHz, with memory BIST
over its 18 SRAMs and scan.

![routed layout of the signed-off database (trial-13, variant eco_metal), cells coloured by unit](runs/trial-13/eco_vt.png)

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, the review of the plan in
doc/design_review.rst, the notes for chip integration in doc/integration.rst, and the releases in
doc/release_notes.rst.

**The design on main is signed off** (run trial-13, runs/trial-13/record.rst). Its RTL repairs the four faults at
the reset ports and at accesses held by a search that release 1.0 has (design review V1 to V4; commits fa07cd6 and
648ebd9), and the specification gives 3 ns as the minimum ``rst_n`` length (V5). Its database, the variant
eco_metal (the base, two ECO rounds, the Vt stage and one metal ECO, each a make target), ended SIGNOFF PASS in the
whole sign-off run of ``make signoff SIGNOFF_ARGS=--record`` (29 checks passed; frozen, antenna, levels, faults and
record not applicable), with setup +12.6 ps at SS and hold +3.7 ps in shift at SS, and the own checks pass 7 of 7.
The release run with the release bars (``make signoff-command SIGNOFF_ARGS=--release``) then ended SIGNOFF
PASS (30 passed, the record check's 20 items equal): this is release 1.1 (commit 5f8ce19, doc/release_notes.rst).
The views in views/ are that database's. Every stage rebuilds from committed files; the stages ran one after the
other on one machine's build folder over two sessions, and not from a clean clone. The bench on main has one check
more than the bench of that run, a core reset after a failing march (Open items).

Release 1.0 (commit 98544ca, runs/release/record.rst) is the earlier signed-off design, on the RTL before the
repairs; doc/release_notes.rst lists its known faults. The picture shows the routed database of eco_metal, one colour a
unit: lane 0, lane 1, the reciprocal unit, the rate unit, the sequencer and BIST (flow/scripts/picture.tcl draws
eco_metal and eco_vt byte for byte alike, since the metal ECO removes one via stack).

## RTL freeze

The RTL was frozen at commit f5b6e98. Any later change to rtl/ needs a reason from a report, a review or a failing
test, written in its commit and in the run record. Since the freeze:

- the block is built with two lanes (``LANES = 2``, commit ef83c4a), because four lanes gave 239,501 cells against
  the 150,000 that the limits allow, more scan flops than 16 chains of 1,000 hold, and a detailed routing that did
  not finish (trial-4). The specification accepts two to four lanes with the move time scaled.
- the lane's accumulate-mode decode is registered from stage 5 of its pipeline record (commit d8e85bc), for
  trial-6's sign-off setup report (design review U6). The record shifts every cycle, so the behaviour is unchanged.
- every port ready and valid is ANDed with its domain's port enable, the second and third reset stages, instead of
  being loaded from the second stage (commits fa07cd6 and 648ebd9, design review V1 and V4); after a result,
  ``sch_cmd_ready`` stays low until the rate-table and results accesses that the search held are carried out (V2);
  and the AXI4-Lite side sees the core's port enable stretched by one ``clk`` cycle (V3). The reasons are the
  failing bench runs ``reset_ports`` and ``held_next``, written from the specification, which fail on release 1.0's
  RTL and pass on the repaired one.

## Targets and measured results

All figures come from trial-13's whole sign-off run on the variant eco_metal (``make -j6 signoff SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` on commit 592bbda, which wrote runs/signoff.csv) and from the own checks that the same command
ran on that database (``make signoff-scripts``), unless a row names another run. The release run on the same
database read every recorded figure equal.

| target | required | measured | run |
|---|---|---|---|
| bench on RTL | pass | pass (15 of 15 items) | trial-13 sign-off |
| coverage of lines / branches | 90% / 90% | 99.6% / 99.2% (2,379 of 2,388 lines, 934 of 942 branches), seven written exclusions | trial-13 sign-off |
| mutants caught, all / control | 85% / 70% | 96.7% / 75.0% (29 of 30, 15 of 20), 6 survivors listed below | trial-13 sign-off |
| move on an eight-station group | 1,600 cycles at four lanes, 3,200 at two | 2,441 cycles at two lanes (1,220.5 scaled) | trial-13 sign-off (goals) |
| BIST march over 18 macros | 30,000 cycles | 2,570 cycles; a stuck bit caught in each macro on the final netlist | trial-13 sign-off (bench, gatesim) |
| cells | limit 150,000 synthesized | 137,688 in synthesis (124,755 without buffers and ties, as the size check counts) | trial-13 sign-off (size) |
| die area | at most 54,700 um2 | 54,699 um2 (core 290.142 x 181.44 um, fixed) | trial-13 sign-off (goals) |
| Vt mix | SLVT at most 25% | 13.5% of 136,257 standard cells | trial-13, scripts/cell_mix.py |
| utilization | 52% at the start | 51.8% routed | trial-13, scripts/cell_mix.py |
| scan | 16 chains of at most 1,000 flops | 16 chains, 14,546 scan flops, at most 910 a chain, every one on a chain | trial-13, scripts/scan_chains.py |
| scan shift through every chain | pass | SCAN PASS on 6_final.v | trial-13, scripts/scan_shift.sh |
| clock insertion with 5% OCV, clk / clk_axi | 350 ps / 420 ps | 326.7 / 308.0 ps at SS, 241.3 / 214.2 ps at FF (extracted) | trial-13, flow/scripts/clock_report.tcl |
| clock skew | 80 ps | 70.3 ps on clk at SS, 57.5 ps at FF; clk_axi 10.0 ps | trial-13, flow/scripts/clock_report.tcl |
| clock slew at the registers | 60 ps | 41.1 ps at most (TT) | trial-13 sign-off (clocks) |
| setup and hold, all modes, SS, TT and FF | no negative slack | setup +12.6 ps at SS (func and bist), hold +3.7 ps at SS in shift and +4.6 ps at FF | trial-13 sign-off (slack) |
| slew, capacitance, port buffers | Liberty's limits, a buffer on every port | pass | trial-13 sign-off (electrical) |
| IR drop | 2% a rail | 1.28% VSS, 0.78% VDD at 134.5 mW | trial-13 sign-off (ir, power) |
| routing, LVS | clean | pass (routing 6 of 6, LVS 7 of 7) | trial-13 sign-off |
| DRC | clean | no marker in the deck's windows (114 of 570) | trial-13 sign-off (drc) |
| RTL match and equivalence of the final netlist | proved | both pass | trial-13 sign-off (rtl, equiv) |
| gate-level bench | pass | 24 of 24 | trial-13 sign-off (gatesim) |
| hand-off views | rebuilt equal to committed; own checks pass | rebuilt passes (9 of 9); views-ports and views-wrapper pass (largest difference -12.4 ps against 15, with the block's CRPR credit of up to 12.9 ps at the AXI4-Lite ports allowed for) | trial-13 sign-off; make views-check |

## Open items

- The bench run ``bist`` resets the core for three ``clk`` edges after the failing march of ``u_seq`` and expects
  ``bist_done``, ``bist_fail``, STATUS[2:1] and BIST_MAP cleared, a check newer than release 1.1 (commit 6ab4a05).
  ``signoff run --only bench`` passes 15 of 15 items on the RTL and fails run ``bist`` on copies of the RTL without
  the reset of BIST_MAP, of ``bist_done`` or of ``bist_fail``. The CI script on a clean clone of that commit passes
  bench, coverage and mutants (the same six survivors). The RTL, netlists and views are those of release 1.1, but
  neither the gate-level bench nor a release run has run the check.
- **Trial-13 was built stage by stage on one machine, not from a clean clone.** ``make final`` ran from an empty
  build folder, and ``make eco`` to ``make eco-metal`` followed on the same folder over two sessions; every stage
  rebuilds from committed files, but the whole chain has not run again from a clean checkout, nor as one ``make
  signoff`` command (about 6 hours and a half on this machine).
- The router's last pass on eco2 reported no violation, but the sign-off's routing check found one marker on eco_vt:
  a patch at the M4 line end of ``gen_lane[0].u_lane/_39150_`` 18 nm from the off-track M4 enclosure of a VDD via
  stack. The metal ECO (``make eco-metal``, flow/scripts/eco_metal.tcl) removes that one stack, checked by the
  router's checker around it; ``make eco-metal-bad`` shows that check failing without the cut. The cut names its
  shapes, so a rebuilt chain that routed differently stops there instead of cutting something else.
- The header comments of mk/eco_route.mk and mk/eco_vt.mk still say that signoff/srp.toml judges their variant,
  which is now eco_metal (mk/eco_metal.mk). They are stage inputs whose content the stamps and the views' headers
  follow, so changing them would rerun those stages and rewrite the signed-off views' headers.
- The ECO's incremental detailed routing met DRT-1231 (a pin without an access point) on an untouched net in every
  incremental attempt of both rounds of trial-13, on another net each time. After the first such error the round now routes
  the whole block again along its guides (59 minutes in the first round), so unchanged nets no longer keep the
  sign-off's parasitics that the second round assumes; the Vt stage judges the result with the sign-off's own.
- The ECO's skew step now queries the slack before it checks a delayed leaf in a later round (commit 6b45767), so
  that the check reads the arrivals with the new buffer. Trial-13's second round delayed no leaf, so that query has
  not run yet.
- ``make signoff`` with ``SIGNOFF_ARGS="--release --record"`` is refused by the sign-off command (a release compares
  its figures with the record, which a run of its own writes), so a release run is ``make signoff-command
  SIGNOFF_ARGS=--release`` after ``make signoff SIGNOFF_ARGS=--record``.
- A second-round repair times what it touches with the placement estimate, which read pin swaps as 8 to 11 ps of
  gain; the Vt stage closed the last picoseconds with the sign-off's parasitics instead (design review U7).
- The two-port SRAM draws 5.51 mW in its own view, 1.01 mW above the 4.5 mW at which the specification states the IR
  drop target. The IR analysis counts the view's figure (the locked limits give it no adder), so it is 1.01 mW more
  pessimistic there than the target asks, and meets 2% with it; the power figure includes it.
- Six mutants survive the bench on the repaired RTL (trial-13 sign-off: 96.7% of all, 75.0% of control). Each passes every run, and reading the RTL shows why none changes a result. Mutant 101 (a lane
  issuing while a prefetch is one stage old) delays some moves by 4 to 12 cycles in the corners run, and the
  specification fixes no move's cycle count. Mutant 21 leaves a row energy exact but one step less normalized, and
  the SINR engine uses it only in exact products. Mutant 93 reloads a lane's member list in every cycle but the
  move's, which the sequencer holds constant over that time. Mutant 99 removes a term that is never true when it
  matters. Mutants 109 and 110 drop resets of pipeline fields that are read only under a valid stage code. The
  sign-off's proof did not settle them within its time. By their descriptions they are the six that release 1.0's
  run numbered 21, 93, 100, 102, 110 and 111; the numbers follow the netlist.
- The bench's checks of held accesses have limits: the command after a result is held for about nine cycles
  whatever its offset, so offsets of 0 to 3 cycles meet the same interleaving; a write repeated with a command puts
  back the entry's own value, so only the writes without a command show that the write took effect; and the
  monitor's idle check on ``sch_cmd_ready`` allows one cycle after a response or a closing Gram set, which the
  specification does not bound. In the offers part of ``reset_ports`` the EVALUATE of stations 0 to 7 and the
  EVALUATE of every station have the same expected result (group 0x00FF), so a lost command shows only as a missing
  result and a partial set only by the changed score. Every run uses the default seed.
- Accuracy (design review S1): 2.65 dB on a pool correlated to 0.999 at G/a = 2^14 and up to 23 dB for collinear
  stations at G/a = 2^16 after repeated rejected trials; over positive definite Gram blocks at G/a = 2^16, 1.37 dB
  without correlated pairs and up to 26.3 dB with pairs correlated to 0.99 or more (``python3 model/accuracy.py``,
  specification, Number formats).

## Tools

The project needs the installed `signoff` command, which is the sign-off for this block, and OpenROAD-flow-scripts
with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3 with pytest and numpy.
`bash .ci/run` installs what a fresh machine lacks and runs the test command.

## Test command

    make ci

This runs `signoff run signoff/srp.toml --only lock,design,bench,coverage,mutants`, the model's tests, the flow through
global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected
supplies, and scripts/check_floorplan.py against the floorplan and scan targets), and `signoff run --early` on the
placed database. The sign-off part runs beside the model tests and the flow, each on its own threads, and the early
run follows it. It ends with a line 'N passed, N failed'. On a clean clone beside a running build it took 27 to 45 minutes
(45 on commit 842b919, beside a build's synthesis and placement).

## Sign-off

    make signoff

This builds the routed base database (`make final`, which reruns only the stages whose inputs changed), extracts it
with the sign-off command (`--only parasitics`) and repairs it in the first ECO round (`make eco`, the variant eco),
lets the router finish that database in sessions of its own (`make eco-route`, the variant eco_route), repairs the
result again in a second round with the sign-off's parasitics of it (`make eco2` and `make eco2-route`, mk/eco2.mk,
the variants eco2 and eco2_route), changes Vt flavours only, judged with the sign-off's parasitics of that
database (`make eco-vt`, mk/eco_vt.mk, the variant eco_vt), removes the one VDD via stack that the sign-off's
routing check found too close to a signal's line end (`make eco-metal`, mk/eco_metal.mk, the variant eco_metal),
writes the views of eco_metal (`make views-parasitics views`), and then runs `signoff run signoff/srp.toml` with
every check in every mode on eco_metal (`SIGNOFF_JOBS` threads, `SIGNOFF_ARGS=--record` to write runs/signoff.csv),
and the project's own checks (`make signoff-scripts`): the scan chain trace and the scan shift simulation through
every chain on the final netlist, insertion delay and skew at SS and FF with the SDC's OCV derates, the Vt mix and
utilization, the floorplan check and the four-state simulation. A release is judged after that by a run of its own,
`make signoff-command SIGNOFF_ARGS=--release`, which compares its figures with runs/signoff.csv: the command refuses
`--release` and `--record` in one run. Every ECO script in flow/scripts (eco_shift_hold, eco_timing, eco_skew,
eco_route, eco_vt, eco_metal) belongs to this chain (eco_route.tcl runs only when a round ends with routing
violations); none is left over from an earlier layout.

Stage times of trial-13 on the machine that built it (runs/trial-13/record.rst), 8 to 12 threads: `make final` 2
hours 8 minutes (detailed routing up to 47.8 GB of memory, and up to 48.9 GB in the ECO rounds' full routing: the
machine needs swap beside 47 GB), `make eco` about 1 hour 40 minutes with its extraction, `make eco-route` 9, `make
eco2` 1 hour 23 minutes, `make eco2-route` 8, `make eco-vt` 23, `make eco-metal` 10, the views 17, and the whole
sign-off with the own checks on 12 jobs about 80 minutes: about 6 hours and a half in all. `make signoff-bad` shows
each own check failing on a damaged input, `make eco-metal-bad` the metal ECO's check, and `make views-bad` each
check of the views. `make estimate-compare` compares the resizer's parasitic estimates with the sign-off's on the
routed base database. `make ir-estimate` judges a power grid before routing.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | top-level testbench, scan shift bench, four-state check bench, macro simulation models |
| model/ | bit-exact reference model, case generator and accuracy measurement against double precision |
| tests/cases/ | test cases written by model/gen_cases.py, and the damaged inputs of the own checks |
| constraints/ | one SDC for each mode, and the flow's SDC |
| flow/ | ORFS settings by stage, floorplan generator, pins, power grid, scan, clock tree and routing hooks |
| scripts/ | own checks (floorplan, scan chains, scan shift, clock tree, cell mix), four-state simulation, power sources |
| mk/ | CI, sign-off, ECO and view targets |
| views/ | hand-off views (LEF, pin order, Liberty, SDC) written by make views |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs and their records |
| doc/ | specification, interface specification, design review |
