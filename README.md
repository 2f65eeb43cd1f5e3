# ASPIRING-SRP

ASPIRING-SRP is the MU-MIMO post-precoding SINR and rate predictor of a Wi-Fi 7 access point SoC. The MU scheduler
sends it a pool of up to 16 candidate stations; the block searches for the best group of up to eight, predicts the SINR
of every member on 32 tone groups from the Gram matrix of the pool, maps it to capacity and an MCS (0 to 13), and
returns the group with its MCS fields and a score. One instance is built flat in ASAP7 at 1.0 GHz, with memory BIST
over its 18 SRAMs and scan.

![routed layout of trial-8's base database, cells coloured by unit](runs/trial-8/final.png)

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, the review of the plan in
doc/design_review.rst, and the notes for chip integration in doc/integration.rst. The block is **not signed off**.
Run trial-8 rebuilt it from an empty build folder with an odd-width clock trunk rule, a leaf of its own for each
register on an inner clock tree net, an early clock for the accumulate-mode registers and larger repair margins,
to a routed, LVS-clean base database, and ran the whole sign-off command on that database (``-D variant=base``). It
ended SIGNOFF FAIL with 24 checks passed: setup misses by 57 ps at SS on 128 endpoints in lane 0's
multiply-accumulate, hold by up to 10 ps at FF on scan paths, clock slew at TT on 9 register clock pins, and data
slew at FF on 9 pins by up to 4.2 ps (see Open items). The ECO, which repairs these on the routed database, reached
its own estimate but was stopped before its detailed routing, so no ECO database of trial-8 has been judged.
DRC, IR drop, LVS, routing, the RTL match and the gate-level runs pass. The picture shows trial-8's routed base
database, one colour a unit: lane 0, lane 1, the reciprocal unit, the rate unit, the sequencer and BIST.

## RTL freeze

The RTL was frozen at commit f5b6e98. Any later change to rtl/ needs a reason from a report, a review or a failing
test, written in its commit and in the run record. Since the freeze:

- the block is built with two lanes (``LANES = 2``, commit ef83c4a), because four lanes gave 239,501 cells against
  the 150,000 that the limits allow, more scan flops than 16 chains of 1,000 hold, and a detailed routing that did
  not finish (trial-4). The specification accepts two to four lanes with the move time scaled.
- the lane's accumulate-mode decode is registered from stage 5 of its pipeline record (commit d8e85bc), for
  trial-6's sign-off setup report (design review U6). The record shifts every cycle, so the behaviour is unchanged.

## Targets and measured results

Trial-8 was built from the sources of commit edd2166, and its whole sign-off run
(``signoff run signoff/srp.toml -D variant=base -j 8 --record`` on the routed base database) wrote
runs/signoff.csv. The own checks ran on the same database (``make signoff-scripts FLOW_VARIANT=base``): 5 of 7 pass, and the
clock report at SS and at FF fails on clock skew, since listed in signoff/pending.

| target | required | measured | run |
|---|---|---|---|
| bench on RTL | pass | pass (13 of 13 items) | trial-8 sign-off |
| coverage of lines / branches | 90% / 90% | 99.6% / 99.1%, seven written exclusions | trial-8 sign-off |
| mutants caught, all / control | 85% / 70% | 93.3% / 70.0% | trial-8 sign-off |
| move on an eight-station group | 1,600 cycles at four lanes, 3,200 at two | 2,441 cycles at two lanes (1,220.5 scaled) | trial-8 sign-off (goals) |
| BIST march over 18 macros | 30,000 cycles | 2,570 cycles; a stuck bit caught in each macro on the final netlist | trial-8 sign-off (bench, gatesim) |
| cells | limit 150,000 synthesized | 137,429 in synthesis (124,541 without buffers and ties) | trial-8 sign-off (size) |
| die area | at most 54,700 um2 | 54,699 um2 (core 290.142 x 181.44 um, fixed) | trial-8 sign-off (goals) |
| Vt mix | SLVT at most 25% | 12.7% of 135,612 standard cells | trial-8, scripts/cell_mix.py |
| utilization | 52% at the start | 51.6% routed | trial-8 sign-off (placement) |
| scan | 16 chains of at most 1,000 flops | 16 chains, 14,543 scan flops, at most 909 a chain, every one on a chain | trial-8, scripts/scan_chains.py |
| scan shift through every chain | pass | SCAN PASS on 6_final.v | trial-8, scripts/scan_shift.sh |
| clock insertion with 5% OCV, clk / clk_axi | 350 ps / 420 ps | 344.4 / 301.9 ps at SS, 258.5 / 210.2 ps at FF (extracted) | trial-8, flow/scripts/clock_report.tcl |
| clock skew | 80 ps | **92.0 ps on clk at SS, 81.3 ps at FF**, from an accumulate_mode register clocked early on purpose to a register of the leaf that also misses clock slew; clk_axi 7.8 ps | trial-8, flow/scripts/clock_report.tcl |
| clock slew at the registers | 60 ps | **84.2 ps at TT on 9 of 14,543 pins** | trial-8 sign-off (clocks) |
| setup and hold, all modes, SS and FF | no negative slack | **setup -57.0 ps at SS in func and bist (128 endpoints); hold -10.1 ps at FF in shift, -9.9 ps at FF in func, on scan paths** | trial-8 sign-off (slack) |
| slew, capacitance, port buffers | Liberty's limits, a buffer on every port | **slew 324.2 ps at FF against 320 on 9 pins**; capacitance and port buffers pass | trial-8 sign-off (electrical) |
| IR drop | 2% a rail | 1.39% VSS, 0.78% VDD at 134.2 mW | trial-8 sign-off (ir, power) |
| routing, LVS | clean | pass | trial-8 sign-off |
| DRC | clean | no marker in the deck's windows (114 of 570); the check fails only on its pending row, now removed | trial-8 sign-off (drc) |
| RTL match and equivalence of the final netlist | proved | both pass | trial-8 sign-off (rtl, equiv) |
| gate-level bench | pass | 20 of 20 | trial-8 sign-off (gatesim) |
| hand-off views | rebuilt equal to committed; own checks pass | **not written from trial-8**: the committed views are trial-7's, and the run's rebuilt check found no built views; trial-7's views pass views-ports and miss views-wrapper's hold tolerance by 0.1 and 0.4 ps | trial-8 sign-off; trial-7, make views-check |

## Open items

Every miss stands in signoff/pending with its figure, cause and the attempts made on it.

- Setup misses by 57.0 ps at SS in lane 0's multiply-accumulate on the base database, from ``u_mac.real_product_q[2]``
  through the 100-bit adder: a placement buffer drives 32 fF of wire, an adder gate drives 26 fF at 117 ps of slew,
  and the launch clock arrives 54 ps after the capture clock. Attempts: the reciprocal unit's region and synthesis
  variants (trial-6, -173.6 ps), the decode registered a stage earlier with the ECO (trial-7, -73.3 ps), and an
  early clock for the mode registers with larger repair margins (trial-8, -57.0 ps before the ECO). The ECO's own
  timing is optimistic: once it resizes a gate it times that gate's nets with wire load models, which add no wire
  in this kit, and its rebuffering fails there (design review U7). Trial-8's ECO read +30.1 ps on that basis.
- Hold misses by up to 10.1 ps at FF on scan paths of the base database (scan_in[0] to an SI pin, and shift mode);
  the ECO inserts shift-hold buffers and repairs hold, but its database of trial-8 was not routed or judged.
- Clock slew at TT misses on 9 register clock pins (84.2 ps against 60), worst at a leaf of 10 registers in lane 0;
  the register on an inner tree net of trial-7 has its own leaf now. Attempts: leaf sizes and cluster spans
  (trial-5, trial-6, trial-7), upsizing in the ECO (trial-7), own leaves for stray registers and the ECO's leaf split
  (trial-8, the split not yet judged).
- Clock skew on clk reads 92.0 ps at SS and 81.3 ps at FF against 80 in the own clock report (listed miss
  clock_skew_clk_slow and clock_skew_clk_fast), between an accumulate_mode register that the tree clocks about one
  buffer early on purpose (252.3 ps) and a register of clkbuf_leaf_179 (344.4 ps), which the ECO splits. Trial-5 to
  trial-7 met it (52.7 ps in trial-7). Not yet attempted.
- Data slew at FF misses on 9 pins in lane 1 by up to 4.2 ps (324.2 ps against 320); trial-6 and trial-7 passed, and
  the ECO buffers such nets, not yet judged on trial-8.
- The views were not written from trial-8. Trial-7's views miss the wrapper check's hold tolerance by 0.1 and 0.4 ps
  at two AXI inputs, against 15 ps; the models are the pessimistic side.
- ``make signoff`` has not run from a clean checkout end to end in one command: trial-8 ran ``make final``, then
  ``make eco``, whose timing step was stopped while it waited for memory (its bar is now fixed) and run again, and
  was stopped by hand before detailed routing, since routing, the routing repair, the views and a whole sign-off
  run could not end in the time left.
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
utilization, the floorplan check and the four-state simulation. Trial-8 took 3 hours 9 minutes from synthesis to the
base GDS on 8 to 12 threads (detailed routing 94 minutes, up to 48.9 GB of memory: the machine needs swap beside
47 GB); in trial-7 the ECO took 89 minutes, the routing repair 30 and the views about 40. `make signoff-bad` shows each own check failing on a damaged input, and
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
