# ASPIRING-SRP

ASPIRING-SRP is the MU-MIMO post-precoding SINR and rate predictor of a Wi-Fi 7 access point SoC. The MU scheduler
sends it a pool of up to 16 candidate stations; the block searches for the best group of up to eight, predicts the SINR
of every member on 32 tone groups from the Gram matrix of the pool, maps it to capacity and an MCS (0 to 13), and
returns the group with its MCS fields and a score. One instance is built flat in ASAP7 at 1.0 GHz, with memory BIST
over its 18 SRAMs and scan.

![routed layout of trial-5, cells coloured by unit](runs/trial-5/final.png)

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, and the review of the plan in
doc/design_review.rst. The block is **not signed off**. Run trial-5 built it with two lanes from RTL to a routed,
DRC- and LVS-clean GDS. Its last whole sign-off run ends SIGNOFF OPEN, with 23 checks passed and five open and
listed: IR drop, slack, slew, clock slew and the RTL match of the final netlist (see Open items). The picture shows
trial-5's routed design, one colour a unit: lane 0 (green), lane 1 (yellow), the reciprocal unit (red), the rate
unit, the sequencer and BIST.

## RTL freeze

The RTL was frozen at commit f5b6e98. Any later change to rtl/ needs a reason from a report, a review or a failing
test, written in its commit and in the run record. Since the freeze:

- the block is built with two lanes (``LANES = 2``, commit ef83c4a), because four lanes gave 239,501 cells against
  the 150,000 that the limits allow, more scan flops than 16 chains of 1,000 hold, and a detailed routing that did
  not finish (trial-4). The specification accepts two to four lanes with the move time scaled.

## Targets and measured results

| target | required | measured | run, commit |
|---|---|---|---|
| bench on RTL (ten runs over the model's cases) | pass | pass, 24 s of RTL simulation in all (aim 40 s) | trial-5 second whole run, 6822474 |
| coverage of lines / branches | 90% / 90% | 99.6% / 99.1%, seven written exclusions | trial-5 second whole run, 6822474 |
| mutants caught, all / control | 85% / 70% | 93% (28 of 30) / 70% (14 of 20) | trial-5 second whole run, 6822474 |
| move on an eight-station group | 1,600 cycles at four lanes, 3,200 at two | 2,441 cycles at two lanes (1,220.5 scaled) | trial-5 whole run (goals) |
| design at LANES = 4 | builds and passes the bench | workload and bist pass, 1,518 cycles a move | scripts/bench_lanes.sh 4, 53c1dee |
| BIST march over 18 macros | 30,000 cycles | 2,570 cycles, passes on each macro, fails with a stuck bit in each | trial-5 whole run (bench bist) |
| cells | about 50,000 (limit 150,000 synthesized) | 128,365 by signoff size (142,182 in the synthesis report) | trial-5 |
| Vt mix | SLVT at most 25% | 15.3% of 138,115 standard cells | trial-5, scripts/cell_mix.py |
| outline and utilization | 1.6:1, 52% | 290.1 x 181.4 um core, 52.0% at floorplan, 52.2% routed | trial-5 |
| scan | 16 chains of at most 1,000 flops | 16 chains, 14,940 scan flops, longest 934 | trial-5, scripts/scan_chains.py |
| scan shift through every chain | pass | SCAN PASS on 6_final.v | trial-5, scripts/scan_shift.sh |
| clock insertion, clk / clk_axi | 350 ps / 420 ps | 345.4 ps / 316.6 ps at SS, 244.6 / 217.5 ps at FF (routed, no OCV derate) | trial-5, flow/scripts/clock_report.tcl |
| clock skew | 80 ps | 45.8 ps on clk and 10.8 ps on clk_axi at SS, 37.2 and 8.5 ps at FF | trial-5, flow/scripts/clock_report.tcl |
| global routing | no overflow on M2 to M7 | no overflow, 1.18 m of wire, M2 at 51% of its adjusted capacity | trial-5 |
| detailed routing | no violation | 0 violations, 0.92 m of wire, 1.46 million vias (46 min on 12 threads) | trial-5, signoff routing |
| setup and hold, all modes, SS and FF | no negative slack | setup -20.0 ps at SS (func, bist); hold -1.4 ps at FF (func, bist), -6.3 ps at FF (shift) | trial-5, signoff slack |
| IR drop | 2% a rail | 13.8% VSS, 5.6% VDD | trial-5, signoff ir |
| DRC, LVS | clean | both pass | trial-5, signoff drc and lvs |
| equivalence, final against synthesis | proved | passes | trial-5, signoff equiv |
| gate-level bench | pass | passes on the synthesized and final netlists, 20 of 20 | trial-5 second whole run, 6822474 |

## Open items

Every miss of a check stands in signoff/pending with its figure. Beyond those:

- IR drop is the largest miss: 13.8% on VSS against 2%, worst in the macro rows along the north and south edges,
  farthest from the SoC's straps. The macros draw 143 of the block's 197 mW. The grid above M7 needs denser or wider
  straps over the macro rows; that rebuilds the design from the floorplan.
- The RTL match of the final netlist (signoff rtl) fails with 261 registers differing in random runs while 944 RTL
  and 719 netlist registers find no partner. Equivalence against the synthesized netlist passes and the bench passes
  on the final netlist. Keeping flop names through synthesis (splitnets and renaming before mapping) is the next step.
- Setup (-20 ps), hold (-1.4 ps, and -6.3 ps in shift), 89 slew misses, 5 clock pins with 72 ps of slew at TT and
  three scan inputs without a port buffer remain on the recorded database. ``make eco`` repairs them on the routed
  database as the variant eco. Its second round met hold in every mode, every slew limit, clock slew and the port
  buffers, and left setup at -2.0 ps on two endpoints at SS (runs/trial-5/eco.rst). The eco variant has not had a
  whole sign-off run, and ``make signoff`` still judges the base variant.
- The clock insertion figures have no OCV derate; with 5% on the tree, clk would read about 363 ps at SS. The macros'
  clock (313.9 to 351.8 ps at SS) arrives inside the registers' spread, not ahead of it (design review R8).
- Mutant 102 (a lane ignoring a reciprocal request two stages into its pipeline) changes only when results arrive,
  by 4 to 12 cycles, and no run checks timing cycle by cycle; control mutants are at the bar (14 of 20).
- CI's flow part alone, synthesis to global placement, took 33 minutes in trial-5, over the 20-minute aim of the
  whole CI run.
- The reciprocal unit was placed in two pieces, west and east of lane 1's logic (picture); not traced.
- Accuracy (design review S1): 2.65 dB on a pool correlated to 0.999 at G/a = 2^14, up to 23 dB for collinear
  stations at G/a = 2^16 after repeated rejected trials; the format is exact to the model but far from double
  precision at a regularization of 2^23.

## Tools

The project needs the installed `signoff` command, which is the sign-off for this block, and OpenROAD-flow-scripts
with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3 with pytest and numpy.
`bash .ci/run` installs what a fresh machine lacks and runs the test command.

## Test command

    make ci

This runs `signoff run signoff/srp.toml --only lock,design,bench,coverage,mutants`, the model's tests, the flow through
global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected
supplies, and scripts/check_floorplan.py against the floorplan and scan targets), and `signoff run --early` on the
placed database. It ends with a line 'N passed, N failed'.

## Sign-off

    make signoff

This builds the GDS (`make final`, which reruns only the stages whose inputs changed) and then runs
`signoff run signoff/srp.toml` with every check in every mode, and the project's own checks (`make signoff-scripts`):
the scan chain trace and the scan shift simulation through every chain on the final netlist, insertion delay and skew
at SS and FF, the Vt mix and utilization, the floorplan check and the four-state simulation. A build from a clean
checkout takes about three hours on 8 to 12 threads (trial-5: two hours to GDS, of which detailed routing took 58
minutes, and 48 minutes for the sign-off command), and detailed routing needs up to 45 GB of memory.
`make signoff-bad` shows each own check failing on a damaged input.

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
| mk/ | CI and sign-off targets |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs and their records |
| doc/ | specification, interface specification, design review |
