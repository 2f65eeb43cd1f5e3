# ASPIRING-SRP

ASPIRING-SRP is the MU-MIMO post-precoding SINR and rate predictor of a Wi-Fi 7 access point SoC. The MU scheduler
sends it a pool of up to 16 candidate stations; the block searches for the best group of up to eight, predicts the SINR
of every member on 32 tone groups from the Gram matrix of the pool, maps it to capacity and an MCS (0 to 13), and
returns the group with its MCS fields and a score. One instance is built flat in ASAP7 at 1.0 GHz, with memory BIST
over its 18 SRAMs and scan.

![routed layout of trial-7, cells coloured by unit](runs/trial-7/final.png)

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, the review of the plan in
doc/design_review.rst, and the notes for chip integration in doc/integration.rst. The block is **not signed off**.
Run trial-7 rebuilt it from synthesis with the accumulate-mode decode registered a stage earlier, repaired the routed
database in the ECO stage, finished its routing in the routing repair stage, and ran the whole sign-off command on
that database (variant eco_route). It ended SIGNOFF FAIL with 26 checks passed: setup misses by 73 ps at SS on 74
endpoints in lane 0's multiply-accumulate, clock slew at TT misses on 9 register clock pins, and the deck finds two
M5 width markers on the clock trunk (see Open items). Hold, IR drop, LVS, routing, the RTL match and the rebuilt
views pass. The picture shows trial-7's routed design, one colour a unit: lane 0, lane 1, the reciprocal unit, the
rate unit, the sequencer and BIST.

## RTL freeze

The RTL was frozen at commit f5b6e98. Any later change to rtl/ needs a reason from a report, a review or a failing
test, written in its commit and in the run record. Since the freeze:

- the block is built with two lanes (``LANES = 2``, commit ef83c4a), because four lanes gave 239,501 cells against
  the 150,000 that the limits allow, more scan flops than 16 chains of 1,000 hold, and a detailed routing that did
  not finish (trial-4). The specification accepts two to four lanes with the move time scaled.
- the lane's accumulate-mode decode is registered from stage 5 of its pipeline record (commit d8e85bc), for
  trial-6's sign-off setup report (design review U6). The record shifts every cycle, so the behaviour is unchanged.

## Targets and measured results

Trial-7 was built from the sources of commit fd11e2e (ECO and routing repair of commit c78d3f8), and its whole
sign-off run (``signoff run signoff/srp.toml -j 12 --record`` on the variant eco_route) wrote runs/signoff.csv.

| target | required | measured | run |
|---|---|---|---|
| bench on RTL | pass | pass (13 of 13 items) | trial-7 sign-off |
| coverage of lines / branches | 90% / 90% | pass, seven written exclusions | trial-7 sign-off |
| mutants caught, all / control | 85% / 70% | pass | trial-7 sign-off |
| move on an eight-station group | 1,600 cycles at four lanes, 3,200 at two | 2,441 cycles at two lanes (1,220.5 scaled) | trial-7 sign-off (goals) |
| BIST march over 18 macros | 30,000 cycles | 2,570 cycles; a stuck bit caught in each macro on the final netlist | trial-7 sign-off (bench, gatesim) |
| cells | limit 150,000 synthesized | 137,429 in synthesis (124,540 without buffers and ties) | trial-7 sign-off (size) |
| die area | at most 54,700 um2 | 54,699 um2 (core 290.142 x 181.44 um, fixed) | trial-7 sign-off (goals) |
| Vt mix | SLVT at most 25% | 12.0% of 135,734 standard cells | trial-7, scripts/cell_mix.py |
| utilization | 52% at the start | 51.7% routed | trial-7, scripts/cell_mix.py |
| scan | 16 chains of at most 1,000 flops | 16 chains, 14,543 scan flops, at most 909 a chain, every one on a chain | trial-7, scripts/scan_chains.py |
| scan shift through every chain | pass | SCAN PASS on 6_final.v | trial-7, scripts/scan_shift.sh |
| clock insertion with 5% OCV, clk / clk_axi | 350 ps / 420 ps | 328.8 / 302.3 ps at SS, 244.7 / 209.7 ps at FF | trial-7, flow/scripts/clock_report.tcl |
| clock skew | 80 ps | 52.7 ps on clk, 7.8 ps on clk_axi at SS | trial-7, flow/scripts/clock_report.tcl |
| clock slew at the registers | 60 ps | **87.2 ps at TT on 9 of 14,543 pins** | trial-7 sign-off (clocks) |
| setup and hold, all modes, SS and FF | no negative slack | **setup -73.3 ps at SS in func and bist (74 endpoints)**; hold met everywhere (+5.3 ps) | trial-7 sign-off (slack) |
| slew, capacitance, port buffers | Liberty's limits, a buffer on every port | pass | trial-7 sign-off (electrical) |
| IR drop | 2% a rail | 1.39% VSS, 0.78% VDD at 134.1 mW | trial-7 sign-off (ir, power) |
| routing, LVS | clean | pass | trial-7 sign-off |
| DRC | clean | **2 markers of M5.W.3 on the clock trunk** | trial-7 sign-off (drc) |
| RTL match and equivalence of the final netlist | proved | both pass | trial-7 sign-off (rtl, equiv) |
| gate-level bench | pass | 20 of 20 | trial-7 sign-off (gatesim) |
| hand-off views | rebuilt equal to committed; own checks pass | rebuilt passes; views-ports passes; **views-wrapper misses hold tolerance by 0.1 and 0.4 ps** | trial-7 sign-off, make views-check |

## Open items

Every miss stands in signoff/pending with its figure, cause and the attempts made on it.

- Setup misses by 73.3 ps at SS in lane 0's multiply-accumulate, from the accumulate_mode register through the base
  mux and the 100-bit adder. Attempts: the reciprocal unit's region and synthesis variants (trial-6, -173.6 ps), the
  decode registered a stage earlier (trial-7: +0.1 ps after the clock tree, -86.0 ps on the base database with the
  sign-off's parasitics), and the ECO's repair (-73.3 ps at sign-off, though the ECO's own timing read +4.5 ps: its
  repair judged the path with estimates and left a 31 fF adder net unbuffered).
- Clock slew at TT misses on 9 register clock pins (87.2 ps against 60), worst at a register that the tree builder
  hung on a level-6 buffer. Attempts: leaf sizes and cluster spans in trial-5, trial-6 and trial-7 (25 um), and
  upsizing in the ECO.
- DRC: two M5.W.3 markers on the clock trunk, whose non-default rule doubles the M5 width. Found in trial-7 and not
  yet attempted; the fix (an odd multiple) needs a new clock tree stage.
- The wrapper check of the views reads hold at s_axi_arvalid and s_axi_rready 15.1 and 15.4 ps worse through the
  Liberty models than in the block, against a tolerance of 15 ps; the models are the pessimistic side.
- ``make signoff`` has not run from a clean checkout end to end in one command: trial-7 ran its stages as separate
  make commands, and the routing repair stage was written after the ECO had run.
- No release has been made. The two-port SRAM draws 5.51 mW in its own view, 1.01 mW above the specified 4.5 mW,
  and the IR analysis counts the view's figure.
- Mutant 102 (a lane ignoring a reciprocal request two stages into its pipeline) changes only when results arrive,
  and no run checks timing cycle by cycle.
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
run follows it. It ends with a line 'N passed, N failed'. On a clean clone beside a running build it took 27 minutes.

## Sign-off

    make signoff

This builds the routed base database (`make final`, which reruns only the stages whose inputs changed), extracts it
with the sign-off command (`--only parasitics`) and repairs it in the ECO stage (`make eco`, the variant eco), lets
the router finish the ECO's database in sessions of its own (`make eco-route`, the variant eco_route), writes the
views of that database (`make views-parasitics views`), and then runs `signoff run signoff/srp.toml` with every check
in every mode on the variant eco_route (`SIGNOFF_JOBS` threads, `SIGNOFF_ARGS=--record` to write runs/signoff.csv),
and the project's own checks (`make signoff-scripts`): the scan chain trace and the scan shift simulation through
every chain on the final netlist, insertion delay and skew at SS and FF with the SDC's OCV derates, the Vt mix and
utilization, the floorplan check and the four-state simulation. Trial-7 took 97 minutes from synthesis to the base
GDS on 8 to 12 threads (detailed routing 44 minutes, up to 48.9 GB of memory: the machine needs swap beside 47 GB),
89 minutes for the ECO, 30 for the routing repair and about 40 for the views. `make signoff-bad` shows each own check failing on a damaged input, and
`make views-bad` each check of the views. `make ir-estimate` judges a power grid before routing.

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
