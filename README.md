# ASPIRING-SRP

ASPIRING-SRP is the MU-MIMO post-precoding SINR and rate predictor of a Wi-Fi 7 access point SoC. The MU scheduler
sends it a pool of up to 16 candidate stations; the block searches for the best group of up to eight, predicts the SINR
of every member on 32 tone groups from the Gram matrix of the pool, maps it to capacity and an MCS (0 to 13), and
returns the group with its MCS fields and a score. One instance is built flat in ASAP7 at 1.0 GHz, with memory BIST
over its 18 SRAMs and scan.

![routed layout of trial-12's database (variant eco_vt), cells coloured by unit](runs/trial-12/final.png)

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, the review of the plan in
doc/design_review.rst, and the notes for chip integration in doc/integration.rst. Run trial-12's database (variant
eco_vt) is **signed off**: the whole sign-off command on it ended SIGNOFF PASS (29 checks passed; levels, faults and
record not applicable), with setup +7.2 ps at SS and hold +2.1 ps at FF, and the own checks pass 7 of 7. That
database was built in steps over several sessions: trial-8's routed base database, trial-10's first ECO round and
routing repair, trial-11's second ECO round with the sign-off's parasitics, and trial-12's Vt stage. ``make signoff``
has not yet run from a clean checkout end to end, and no release has been made (see Open items). The picture shows
the routed database of eco_vt, one colour a unit: lane 0, lane 1, the reciprocal unit, the rate unit, the sequencer
and BIST.

## RTL freeze

The RTL was frozen at commit f5b6e98. Any later change to rtl/ needs a reason from a report, a review or a failing
test, written in its commit and in the run record. Since the freeze:

- the block is built with two lanes (``LANES = 2``, commit ef83c4a), because four lanes gave 239,501 cells against
  the 150,000 that the limits allow, more scan flops than 16 chains of 1,000 hold, and a detailed routing that did
  not finish (trial-4). The specification accepts two to four lanes with the move time scaled.
- the lane's accumulate-mode decode is registered from stage 5 of its pipeline record (commit d8e85bc), for
  trial-6's sign-off setup report (design review U6). The record shifts every cycle, so the behaviour is unchanged.

## Targets and measured results

All figures come from trial-12's whole sign-off run on the variant eco_vt (``make signoff-command
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``, sources of commit 4f97bfa, pending list of commit c48829e), which wrote
runs/signoff.csv, and from the own checks on the same database (``make signoff-scripts FLOW_VARIANT=eco_vt``), unless
a row names another run.

| target | required | measured | run |
|---|---|---|---|
| bench on RTL | pass | pass (13 of 13 items) | trial-12 sign-off |
| coverage of lines / branches | 90% / 90% | pass; 99.6% / 99.1% in trial-8's run on the same RTL and bench, seven written exclusions | trial-12 sign-off; trial-8 sign-off for the figures |
| mutants caught, all / control | 85% / 70% | pass, 96.7% / 75.0% (29 of 30, 15 of 20), 6 survivors listed below | bench run of commit 834fdc4 (``--only lock,design,bench,coverage,mutants``); trial-12 sign-off had 93.3% / 70.0% with the earlier bench |
| move on an eight-station group | 1,600 cycles at four lanes, 3,200 at two | 2,441 cycles at two lanes (1,220.5 scaled) | trial-12 sign-off (goals) |
| BIST march over 18 macros | 30,000 cycles | 2,570 cycles; a stuck bit caught in each macro on the final netlist | trial-12 sign-off (bench, gatesim) |
| cells | limit 150,000 synthesized | 137,429 in synthesis | trial-12 sign-off (size) |
| die area | at most 54,700 um2 | 54,699 um2 (core 290.142 x 181.44 um, fixed) | trial-12 sign-off (goals) |
| Vt mix | SLVT at most 25% | 13.9% of 135,889 standard cells | trial-12, scripts/cell_mix.py |
| utilization | 52% at the start | 51.7% routed | trial-12, scripts/cell_mix.py |
| scan | 16 chains of at most 1,000 flops | 16 chains, 14,543 scan flops, at most 909 a chain, every one on a chain | trial-12, scripts/scan_chains.py |
| scan shift through every chain | pass | SCAN PASS on 6_final.v | trial-12, scripts/scan_shift.sh |
| clock insertion with 5% OCV, clk / clk_axi | 350 ps / 420 ps | 328.2 / 301.8 ps at SS, 240.6 / 210.1 ps at FF (extracted) | trial-12, flow/scripts/clock_report.tcl |
| clock skew | 80 ps | 75.8 ps on clk at SS, 63.4 ps at FF; clk_axi 7.8 ps | trial-12, flow/scripts/clock_report.tcl |
| clock slew at the registers | 60 ps | pass | trial-12 sign-off (clocks) |
| setup and hold, all modes, SS, TT and FF | no negative slack | setup +7.2 ps at SS (func and bist), hold +2.1 ps at FF (func, bist and shift) | trial-12 sign-off (slack) |
| slew, capacitance, port buffers | Liberty's limits, a buffer on every port | pass | trial-12 sign-off (electrical) |
| IR drop | 2% a rail | 1.39% VSS, 0.78% VDD at 134.6 mW | trial-12 sign-off (ir, power) |
| routing, LVS | clean | pass (routing 6 of 6, LVS 7 of 7) | trial-12 sign-off |
| DRC | clean | no marker in the deck's windows (114 of 570) | trial-12 sign-off (drc) |
| RTL match and equivalence of the final netlist | proved | both pass | trial-12 sign-off (rtl, equiv) |
| gate-level bench | pass | 20 of 20 | trial-12 sign-off (gatesim) |
| hand-off views | rebuilt equal to committed; own checks pass | rebuilt passes (9 of 9); views-ports and views-wrapper pass (largest difference -12.9 ps against 15, with the block's CRPR credit of 12.9 ps at the AXI4-Lite ports allowed for) | trial-12 sign-off; trial-12 views, make views-check |

## Open items

The pending list (signoff/pending) is empty: no check of the sign-off or of the project fails on trial-12's database
and views. What stays open is the run from a clean checkout and the release, and the weaknesses below.

- ``make signoff`` has not run from a clean checkout in one go. Trial-12's database was built over four sessions
  (trial-8's base, trial-10's first ECO round, trial-11's second round, trial-12's Vt stage), each step by the
  committed Makefile targets, with stamps renewed by hand where a later commit changed a script whose behaviour for
  that step it kept (runs/trial-11/record.rst, runs/trial-12/record.rst). The whole chain takes about ten hours, more
  than one session. No release has been made. A release build from a clean clone of commit d8519bd with an empty
  build folder has begun (``make final``, then the ECO stages one by one): its base database reproduces trial-8's (the
  same final netlist, and the same SPEF apart from its date line; the same detailed routing violations at every
  iteration), built in 3 hours 37 minutes beside other work. Its first ECO round (``make eco``, 3 hours 2 minutes)
  reproduces trial-10's: the same final netlist and shift-hold list, the same SPEF apart from its date line, and the
  same violation counts at every detailed routing iteration. The routing repair (``make eco-route``, 71 minutes)
  reproduces trial-10's eco_route: the same DEF, netlist and SPEF apart from its date line. The second round was
  stopped in its detailed routing, whose first iteration had ended with trial-11's 70 violations. It, the Vt stage
  and the release run follow. Commits after d8519bd change no build input (bench cases, docs), so the release run
  takes them.
- The ECO's skew step, in a later round, checks a leaf again after its delay buffer with arrivals that the edit left
  stale, so that check judged nothing in trial-11 (runs/trial-11/record.rst); a slack query before it
  (``sta::worst_slack_cmd``) brings the timer up to date, not yet in the flow.
- A second-round repair times what it touches with the placement estimate, which read pin swaps as 8 to 11 ps of
  gain; the Vt stage closed the last picoseconds with the sign-off's parasitics instead (design review U7).
- The two-port SRAM draws 5.51 mW in its own view, 1.01 mW above the specified 4.5 mW, and the IR analysis counts the
  view's figure.
- Six mutants survive the bench (commit 834fdc4). Each passes every run, and reading the RTL shows why none
  changes a result. Mutant 102 (a lane issuing while a prefetch is one stage old) delays some moves by 4 to 12
  cycles in the corners run, and the specification fixes no move's cycle count. Mutant 21 leaves a row energy
  exact but one step less normalized, and the SINR engine uses it only in exact products. Mutant 93 reloads a lane's
  member list in every cycle but the move's, which the sequencer holds constant over that time. Mutant 100 removes a
  term that is never true when it matters. Mutants 110 and 111 drop resets of pipeline fields that are read only
  under a valid stage code. The sign-off's proof did not settle them within its time.
- Accuracy (design review S1): 2.65 dB on a pool correlated to 0.999 at G/a = 2^14, up to 23 dB for collinear
  stations at G/a = 2^16 after repeated rejected trials.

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
simulation. Times of the steps on this machine: trial-8's base flow 3 hours 9 minutes from synthesis to GDS on 8 to
12 threads (detailed routing 94 minutes, up to 48.9 GB of memory: the machine needs swap beside 47 GB); trial-10's
first round 133 minutes on 12 threads (its detailed routing 103, in two attempts after a DRT-1231, up to 47.8 GB)
and its routing repair 71; trial-11's second round 78 minutes (its detailed routing 55, four passes over the whole
block for 32 rerouted nets) with its final report; trial-12's Vt stage 5 minutes and its final report and GDS 13;
the views' parasitics 13 to 20 minutes and the views 6; the whole sign-off run 58 minutes on 12 jobs. `make
signoff-bad` shows each own check failing on a damaged input, and `make views-bad` each check of the views. `make
estimate-compare` compares the resizer's parasitic estimates with the sign-off's on the routed base database. `make
ir-estimate` judges a power grid before routing.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | top-level testbench, scan shift bench, four-state check bench, macro simulation models |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | test cases written by model/gen_cases.py, and the damaged inputs of the own checks |
| constraints/ | one SDC for each mode, and the flow's SDC |
| flow/ | ORFS settings by stage, floorplan generator, pins, power grid, scan, clock tree and routing hooks |
| scripts/ | own checks (floorplan, scan chains, scan shift, clock tree, cell mix), four-state simulation, power sources |
| mk/ | CI, sign-off, ECO and view targets |
| views/ | hand-off views (LEF, pin order, Liberty, SDC) written by make views |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs and their records |
| doc/ | specification, interface specification, design review |
