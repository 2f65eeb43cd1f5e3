# ASPIRING-SRP

ASPIRING-SRP is the MU-MIMO post-precoding SINR and rate predictor of a Wi-Fi 7 access point SoC. The MU scheduler
sends it a pool of up to 16 candidate stations; the block searches for the best group of up to eight, predicts the SINR
of every member on 32 tone groups from the Gram matrix of the pool, maps it to capacity and an MCS (0 to 13), and
returns the group with its MCS fields and a score. One instance is built flat in ASAP7 at 1.0 GHz, with memory BIST
over its 18 SRAMs and scan.

![routed layout of the release 1.0 database (variant eco_vt), cells coloured by unit](runs/release/final.png)

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, the review of the plan in
doc/design_review.rst, the notes for chip integration in doc/integration.rst, and the release in
doc/release_notes.rst.

**The RTL on main is not signed off.** It repairs four faults at the reset ports and at accesses held by a search
that simulations at the ports found in release 1.0 (design review V1 to V4; commits fa07cd6 and 648ebd9), and the
specification on main raises the minimum ``rst_n`` length to 3 ns (V5). Its layout runs as trial-13
(runs/trial-13/record.rst): the base and the ECO rounds up to eco_vt are built, and the views and the whole
sign-off of the repaired design are open, because the chain takes longer than one working session. Release
1.0 keeps those faults (doc/release_notes.rst, Known faults).

**Release 1.0 is signed off** on the RTL of commit 98544ca: built from a clean clone with an empty build folder by the
committed Makefile targets, stage by stage, its database (variant eco_vt) ended SIGNOFF PASS in the whole sign-off
run with the release bars (``signoff run signoff/srp.toml --release``; 30 checks passed; frozen, antenna, levels and
faults not applicable), with setup +7.2 ps at SS and hold +2.1 ps at FF, and the own checks pass 7 of 7
(runs/release/record.rst). Every database of the release build equals the one that trials 8 to 12 built in steps (the
same final netlist and the same SPEF apart from its date line at every stage), so the release run judged the database
that trial-12 signed off. The picture shows the routed database of eco_vt, one colour a unit: lane 0, lane 1, the
reciprocal unit, the rate unit, the sequencer and BIST.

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

The table gives release 1.0, on the RTL before the repairs above. All figures come from the release run: the whole sign-off with the release bars on the release build's variant eco_vt
(``make signoff-command SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` in a clean clone of commit 98544ca, whose build
inputs are those of commit d8519bd), and from the own checks on the same database (``make signoff-scripts``, within
``make signoff``), unless a row names another run. The release run compared its figures with runs/signoff.csv (the
record check: 18 of 18 equal), which ``make signoff SIGNOFF_ARGS=--record`` in the same clone then wrote again, byte
for byte the same (``make signoff: PASS``); trial-12's run had written it first.

| target | required | measured | run |
|---|---|---|---|
| bench on RTL | pass | pass (13 of 13 items) | release sign-off |
| coverage of lines / branches | 90% / 90% | 99.6% / 99.1% (2,370 of 2,379 lines, 932 of 940 branches), seven written exclusions | release sign-off |
| mutants caught, all / control | 85% / 70% | 96.7% / 75.0% (29 of 30, 15 of 20), 6 survivors listed below | release sign-off |
| move on an eight-station group | 1,600 cycles at four lanes, 3,200 at two | 2,441 cycles at two lanes (1,220.5 scaled) | release sign-off (goals) |
| BIST march over 18 macros | 30,000 cycles | 2,570 cycles; a stuck bit caught in each macro on the final netlist | release sign-off (bench, gatesim) |
| cells | limit 150,000 synthesized | 137,429 in synthesis | release sign-off (size) |
| die area | at most 54,700 um2 | 54,699 um2 (core 290.142 x 181.44 um, fixed) | release sign-off (goals) |
| Vt mix | SLVT at most 25% | 13.9% of 135,889 standard cells | release, scripts/cell_mix.py |
| utilization | 52% at the start | 51.7% routed | release, scripts/cell_mix.py |
| scan | 16 chains of at most 1,000 flops | 16 chains, 14,543 scan flops, at most 909 a chain, every one on a chain | release, scripts/scan_chains.py |
| scan shift through every chain | pass | SCAN PASS on 6_final.v | release, scripts/scan_shift.sh |
| clock insertion with 5% OCV, clk / clk_axi | 350 ps / 420 ps | 328.2 / 301.8 ps at SS, 240.6 / 210.1 ps at FF (extracted) | release, flow/scripts/clock_report.tcl |
| clock skew | 80 ps | 75.8 ps on clk at SS, 63.4 ps at FF; clk_axi 7.8 ps | release, flow/scripts/clock_report.tcl |
| clock slew at the registers | 60 ps | pass | release sign-off (clocks) |
| setup and hold, all modes, SS, TT and FF | no negative slack | setup +7.2 ps at SS (func and bist), hold +2.1 ps at FF (func, bist and shift) | release sign-off (slack) |
| slew, capacitance, port buffers | Liberty's limits, a buffer on every port | pass | release sign-off (electrical) |
| IR drop | 2% a rail | 1.39% VSS, 0.78% VDD at 134.6 mW | release sign-off (ir, power) |
| routing, LVS | clean | pass (routing 6 of 6, LVS 7 of 7) | release sign-off |
| DRC | clean | no marker in the deck's windows (114 of 570) | release sign-off (drc) |
| RTL match and equivalence of the final netlist | proved | both pass | release sign-off (rtl, equiv) |
| gate-level bench | pass | 20 of 20 | release sign-off (gatesim) |
| hand-off views | rebuilt equal to committed; own checks pass | rebuilt passes (9 of 9); views-ports and views-wrapper pass (largest difference -12.9 ps against 15, with the block's CRPR credit of 12.9 ps at the AXI4-Lite ports allowed for) | release sign-off; release views, make views-check |

## Open items

- **The repaired RTL is not signed off.** Trial-13 built its routed base database with ``make final`` (2 hours 8
  minutes on this machine) and ran the whole sign-off on it: SIGNOFF FAIL, with setup -34.6 ps at SS, shift-mode
  hold -14.6 ps at FF and clock slew at 16 register pins open, as on trial-8's base before the ECO rounds, the views
  not yet written (rebuilt) and the record still release 1.0's; equivalence, the RTL match, LVS, routing, DRC in
  its windows, electrical, crossings, IR drop and the gate-level bench pass. ``make eco`` to ``make eco-vt`` then
  built the ECO rounds: the second round's database (eco2_route), which the Vt stage left unchanged, reads +12.6 ps
  of setup and +4.6 ps of hold with the sign-off's parasitics of it, and in the Vt stage's reading its latest clk leaf
  lies 75 ps after the earliest register (runs/trial-13/record.rst). The views, the whole sign-off and the own checks on eco_vt have not
  run. The pending list holds the base's misses until they do.
- The ECO's incremental detailed routing met DRT-1231 (a pin without an access point) on an untouched net in every
  incremental attempt of both rounds of trial-13, on another net each time. After the first such error the round now routes
  the whole block again along its guides (59 minutes in the first round), so unchanged nets no longer keep the
  sign-off's parasitics that the second round assumes; the Vt stage judges the result with the sign-off's own.
- The ECO's skew step now queries the slack before it checks a delayed leaf in a later round (commit 6b45767), so
  that the check reads the arrivals with the new buffer. Trial-13's second round delayed no leaf, so that query has
  not run yet.
- The release build from a clean checkout ran ``make signoff``'s chain stage by stage over three sessions (a stage
  that a session's end stopped ran again from its start), not in one command: the chain takes about 11 hours on
  the machine that built it, more than a session. ``make signoff`` with ``SIGNOFF_ARGS="--release --record"`` is
  refused by the sign-off command (a release compares its figures with the record, which a run of its own writes), so
  the release run is ``make signoff-command SIGNOFF_ARGS=--release`` after the build; ``make signoff
  SIGNOFF_ARGS=--record`` on the built stages then ended ``make signoff: PASS`` (runs/release/record.rst).
- A second-round repair times what it touches with the placement estimate, which read pin swaps as 8 to 11 ps of
  gain; the Vt stage closed the last picoseconds with the sign-off's parasitics instead (design review U7).
- The two-port SRAM draws 5.51 mW in its own view, 1.01 mW above the 4.5 mW at which the specification states the IR
  drop target. The IR analysis counts the view's figure (the locked limits give it no adder), so it is 1.01 mW more
  pessimistic there than the target asks, and meets 2% with it; the power figure includes it.
- Six mutants survive the bench on the repaired RTL (sign-off mutants check of commit 0e6b683: 96.7% of all, 75.0%
  of control). Each passes every run, and reading the RTL shows why none changes a result. Mutant 101 (a lane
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
database (`make eco-vt`, mk/eco_vt.mk, the variant eco_vt), writes the views of eco_vt (`make views-parasitics
views`), and then runs `signoff run signoff/srp.toml` with every check in every mode on eco_vt (`SIGNOFF_JOBS`
threads, `SIGNOFF_ARGS=--record` to write runs/signoff.csv), and the project's own checks (`make signoff-scripts`):
the scan chain trace and the scan shift simulation through every chain on the final netlist, insertion delay and
skew at SS and FF with the SDC's OCV derates, the Vt mix and utilization, the floorplan check and the four-state
simulation. A release is judged after that by a run of its own, `make signoff-command SIGNOFF_ARGS=--release`, which
compares its figures with runs/signoff.csv: the command refuses `--release` and `--record` in one run. Times of the
release build from a clean clone on the machine that built it (runs/release/record.rst): `make final` 3 hours 37 minutes on 8 to 12
threads (detailed routing up to 48.9 GB of memory in trial-8: the machine needs swap beside 47 GB), `make eco` 3 hours
2 minutes, `make eco-route` 71 minutes, `make eco2` 1 hour 42 minutes, `make eco2-route` 14, `make eco-vt` 36, the
views and the own checks 31, the release run 60 minutes on 12 jobs: about 11 hours in all. On the machine of
trial-13, `make final` took 2 hours 8 minutes, `make eco` about 1 hour 40 minutes with its extraction, `make
eco-route` 9, `make eco2` 1 hour 23 minutes, `make eco2-route` 8, `make eco-vt` 23, and the whole sign-off on
12 jobs 38 minutes (on the base). `make
signoff-bad` shows each own check failing on a damaged input, and `make views-bad` each check of the views. `make
estimate-compare` compares the resizer's parasitic estimates with the sign-off's on the routed base database. `make
ir-estimate` judges a power grid before routing.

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
