# ASPIRING-SRP

ASPIRING-SRP is the MU-MIMO post-precoding SINR and rate predictor of a Wi-Fi 7 access point SoC. The MU scheduler
sends it a pool of up to 16 candidate stations; the block searches for the best group of up to eight, predicts the SINR
of every member on 32 tone groups from the Gram matrix of the pool, maps it to capacity and an MCS (0 to 13), and
returns the group with its MCS fields and a score. One instance is built flat in ASAP7 at 1.0 GHz, with memory BIST
over its 18 SRAMs and scan.

![routed layout of trial-10's ECO database (variant eco_route), cells coloured by unit](runs/trial-10/final.png)

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, the review of the plan in
doc/design_review.rst, and the notes for chip integration in doc/integration.rst. The block is **not signed off**.
Run trial-10 took trial-8's routed base database through the ECO (repair on the global-routing estimate, SLVT scan
flops on failing paths and useful skew at early clock leaves) and the routing repair, and wrote the views of the
result (variant eco_route). The sign-off command judged its timing, clocks, electrical rules, routing, DRC and LVS
(``--only``, not the whole run): setup misses by 13.4 ps at SS on 5 endpoints and hold by 0.004 ps at FF at one scan input, while parasitics,
electrical rules, clocks, routing, DRC in the deck's windows and LVS pass; the own clock report reads 82.2 ps of
clk skew at SS against 80. The picture shows the routed database of the variant eco_route, one
colour a unit: lane 0, lane 1, the reciprocal unit, the rate unit, the sequencer and BIST.

## RTL freeze

The RTL was frozen at commit f5b6e98. Any later change to rtl/ needs a reason from a report, a review or a failing
test, written in its commit and in the run record. Since the freeze:

- the block is built with two lanes (``LANES = 2``, commit ef83c4a), because four lanes gave 239,501 cells against
  the 150,000 that the limits allow, more scan flops than 16 chains of 1,000 hold, and a detailed routing that did
  not finish (trial-4). The specification accepts two to four lanes with the move time scaled.
- the lane's accumulate-mode decode is registered from stage 5 of its pipeline record (commit d8e85bc), for
  trial-6's sign-off setup report (design review U6). The record shifts every cycle, so the behaviour is unchanged.

## Targets and measured results

Trial-10's database is the variant eco_route: trial-8's base database (sources of commit edd2166) after the ECO and
the routing repair of commit 6de6511. The sign-off command ran only some checks on it (``signoff run
signoff/srp.toml --only parasitics,slack,electrical,clocks,routing,drc,lvs -D variant=eco_route``), and the own
checks ran on it (``make signoff-scripts FLOW_VARIANT=eco_route``, 6 of 7 pass). Rows that trial-10 did not judge
give trial-9's whole sign-off run, on trial-9's database (the same RTL, bench and base database, an earlier ECO),
which wrote runs/signoff.csv.

| target | required | measured | run |
|---|---|---|---|
| bench on RTL | pass | pass (13 of 13 items) | trial-9 sign-off |
| coverage of lines / branches | 90% / 90% | pass; 99.6% / 99.1% in trial-8's run on the same RTL and bench, seven written exclusions | trial-9 sign-off; trial-8 sign-off for the figures |
| mutants caught, all / control | 85% / 70% | pass, 8 survivors listed; 93.3% / 70.0% in trial-8's run on the same RTL and bench | trial-9 sign-off; trial-8 sign-off for the figures |
| move on an eight-station group | 1,600 cycles at four lanes, 3,200 at two | 2,441 cycles at two lanes (1,220.5 scaled) | trial-9 sign-off (goals) |
| BIST march over 18 macros | 30,000 cycles | 2,570 cycles; a stuck bit caught in each macro on trial-9's final netlist | trial-9 sign-off (bench, gatesim) |
| cells | limit 150,000 synthesized | 137,429 in synthesis | trial-9 sign-off (size) |
| die area | at most 54,700 um2 | 54,699 um2 (core 290.142 x 181.44 um, fixed) | trial-9 sign-off (goals) |
| Vt mix | SLVT at most 25% | 13.9% of the standard cells | trial-10, scripts/cell_mix.py |
| utilization | 52% at the start | 51.7% routed | trial-10, scripts/cell_mix.py |
| scan | 16 chains of at most 1,000 flops | 16 chains, 14,543 scan flops, at most 909 a chain, every one on a chain | trial-10, scripts/scan_chains.py |
| scan shift through every chain | pass | SCAN PASS on 6_final.v | trial-10, scripts/scan_shift.sh |
| clock insertion with 5% OCV, clk / clk_axi | 350 ps / 420 ps | 334.7 / 301.8 ps at SS, 247.0 / 210.1 ps at FF (extracted) | trial-10, flow/scripts/clock_report.tcl |
| clock skew | 80 ps | **82.2 ps on clk at SS**, 69.8 ps at FF; clk_axi 7.8 ps | trial-10, flow/scripts/clock_report.tcl |
| clock slew at the registers | 60 ps | pass | trial-10 sign-off (clocks) |
| setup and hold, all modes, SS and FF | no negative slack | **setup -13.4 ps at SS in func and bist (5 endpoints, TNS -28.9 ps); hold -0.004 ps at FF in func, bist and shift (one scan input)** | trial-10 sign-off (slack) |
| slew, capacitance, port buffers | Liberty's limits, a buffer on every port | pass | trial-10 sign-off (electrical) |
| IR drop | 2% a rail | 1.39% VSS, 0.78% VDD at 134.3 mW | trial-9 sign-off (ir, power) |
| routing, LVS | clean | pass (routing 6 of 6, LVS 7 of 7) | trial-10 sign-off |
| DRC | clean | no marker in the deck's windows (114 of 570) | trial-10 sign-off (drc) |
| RTL match and equivalence of the final netlist | proved | both pass | trial-9 sign-off (rtl, equiv) |
| gate-level bench | pass | 20 of 20 | trial-9 sign-off (gatesim) |
| hand-off views | rebuilt equal to committed; own checks pass | rebuilt passes (9 of 9) on trial-9's views; on trial-10's views views-ports passes and **views-wrapper misses its hold tolerance at two AXI inputs by 0.1 and 0.4 ps** | trial-9 sign-off; trial-10, make views-check |

## Open items

Every miss stands in signoff/pending with its figure, cause and the attempts made on it.

- Setup misses by 13.4 ps at SS in func and bist on 5 endpoints, from lane 0's ``accumulate_mode[0]`` through the
  base mux and the 100-bit adder to ``u_mac.real_accumulator[81]``, whose leaf clkbuf_leaf_112 is clocked 10 ps
  before the mode register. The ECO's repair stalled at +1.5 ps at its global-routing estimate, about 15 ps above
  the sign-off's parasitics on this path. Attempts: the reciprocal unit's region and synthesis variants (trial-6,
  -173.6 ps), the accumulate-mode decode registered a stage earlier (trial-7, -73.3 ps), an early clock for the mode
  registers with larger repair margins (trial-8, -57.0 ps before the ECO), the ECO with the placement estimate
  (trial-9, -68.8 ps), and the ECO with the global-routing estimate, SLVT scan flops on failing paths and a delay
  buffer on 12 early clock leaves (trial-10, -13.4 ps; design review U7 and U10).
- Hold misses by 0.004 ps at FF in func, bist and shift at the scan input of lane 0's
  ``u_mac.imag_accumulator[54]``, whose split clock leaf the ECO's skew step delayed; the ECO's hold repair read
  +5.0 ps there.
- Clock skew on clk reads 82.2 ps at SS against 80 (own clock report), up from 72.4 ps in trial-9: the skew step
  delayed the split leaf clock_split_1, whose registers it read at 290.7 ps in its session and which are the latest
  of the block at sign-off (334.7 ps).
- For all three, the ECO was changed after trial-10 (commit cd67a16): the skew step goes up to the latest register
  arrival and leaves the leaves split in its session alone, the hold margin is 10 ps, and a second routing attempt
  after a DRT-1231 runs up to eleven passes. A probe of it, stopped before routing, read -9.4 ps of setup at its
  estimate (trial-10: +1.5 ps), since the split leaf clock_split_0, whose registers capture at -45.5 ps, is then
  no longer delayed. Reading the split leaves' arrival correctly in the ECO's session, so that they can be
  delayed within the skew limit, is the next step (runs/trial-10/record.rst).
- The committed views are trial-10's, written with the ECO of commit 6de6511; the sign-off's rebuilt check has not
  run on them. The ECO changed after them, so a build from this commit gives another database, whose views the
  rebuilt check will compare with these until they are written again.
- The views' wrapper check reads hold at s_axi_arvalid and s_axi_rready 15.1 and 15.4 ps lower through the Liberty
  models than in the block, against a tolerance of 15 ps; the models are the pessimistic side. Setup through the
  models has no negative slack.
- The whole sign-off command did not run on trial-10's database, and ``make signoff`` has not run from a clean
  checkout end to end in one command: trial-10 reused trial-8's base database. No release has been made.
- The two-port SRAM draws 5.51 mW in its own view, 1.01 mW above the specified 4.5 mW, and the IR analysis counts the
  view's figure.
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
47 GB); in trial-10 the ECO took 133 minutes on 8 threads (its detailed routing 103, in two attempts after a
DRT-1231, up to 47.8 GB), the routing repair 71, the views' parasitics 16 and the views 6; the whole sign-off run
took 73 minutes on 10 jobs in trial-9. `make signoff-bad` shows
each own check failing on a damaged input, and `make views-bad` each check of the views. `make estimate-compare` compares
the resizer's parasitic estimates with the sign-off's on the routed base database. `make ir-estimate` judges a power grid before routing.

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
