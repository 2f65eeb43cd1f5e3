# ASPIRING-SRP

ASPIRING-SRP is the MU-MIMO post-precoding SINR and rate predictor of a Wi-Fi 7 access point SoC. The MU scheduler
sends it a pool of up to 16 candidate stations; the block searches for the best group of up to eight, predicts the SINR
of every member on 32 tone groups from the Gram matrix of the pool, maps it to capacity and an MCS (0 to 13), and
returns the group with its MCS fields and a score. One instance is built flat in ASAP7 at 1.0 GHz, with memory BIST
over its 18 SRAMs and scan.

![placement after global routing, trial-4, units in colour](runs/trial-4/grt.png)

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, and the review of the plan in
doc/design_review.rst. The block is **not signed off**. Run trial-4 took the frozen RTL through synthesis, placement,
the clock tree and global routing. Its detailed routing was stopped in its second pass (54,890 violations after the
first, most of them at M2 pin access), so there is no routed database, GDS or whole sign-off run yet. The picture
shows trial-4's placement after global routing, one colour a unit.

## RTL freeze

The RTL is frozen at commit f5b6e98. Any later change to rtl/ needs a reason from a report, a review or a failing
test, written in its commit and in the run record. Two changes came just before the freeze, after trial-3 had been
placed, so trial-3's layout carries the RTL of commit c20e745 and trial-4's the frozen RTL:

- the SINR engine takes a member every four cycles instead of five (the bench's move figure was 1,678 cycles against
  1,600);
- a negative SINR denominator gives table index 0 (bench run ``den_saturated`` failed, design review S6).

## Targets and measured results

| target | required | measured | run, commit |
|---|---|---|---|
| bench on RTL (ten runs over the model's cases) | pass | pass, 46 s of simulation in all (aim 40 s) | signoff bench, f5b6e98 |
| coverage of lines / branches | 90% / 90% | 99.5% / 98.9%, seven written exclusions | signoff coverage, f5b6e98 |
| mutants caught, all / control | 85% / 70% | 93% (28 of 30) / 80% (16 of 20) | signoff mutants, bench of commit 7f0b1ab on the f5b6e98 RTL |
| move on an eight-station group | 1,600 cycles at four lanes | 1,518 cycles | bench workload run, f5b6e98 |
| design at LANES = 2 | builds and passes the bench, 3,200 cycles a move | workload, numeric and ordering pass, 2,441 cycles a move | scripts/bench_lanes.sh 2, f5b6e98 RTL |
| BIST march over 18 macros | 30,000 cycles | 2,570 cycles, passes on each macro, fails with a stuck bit in each | bench bist run, f5b6e98 |
| cells | about 50,000 (limit 150,000 synthesized) | 239,501 in the synthesis report | trial-4 synthesis, f5b6e98 |
| Vt mix | SLVT at most 25% | 12.4% of 232,279 standard cells after global routing | trial-4, scripts/cell_mix.py |
| outline and utilization | 1.6:1, 52% | 349 x 218 um core, 52.0% at floorplan, 52.2% after global routing | trial-4 |
| scan | 16 chains of at most 1,000 flops | 16 chains, 23,586 scan flops, longest 1,475 | trial-4, scripts/scan_chains.py |
| scan shift through every chain | pass | passes on the netlist written from 5_1_grt; not run on a final netlist (none yet) | trial-4, scripts/scan_shift.sh |
| clock insertion, clk / clk_axi | 350 ps / 420 ps | 511.1 ps / 481.9 ps at SS, 399.5 ps / 371.2 ps at FF (after global routing, placement estimate) | trial-4, flow/scripts/clock_report.tcl |
| clock skew | 80 ps | 98.4 ps on clk and 14.8 ps on clk_axi at SS, 84.5 ps and 11.7 ps at FF (placement estimate) | trial-4, flow/scripts/clock_report.tcl |
| global routing | no overflow on M2 to M7 | no overflow, 1.75 m of wire, M2 at 55% of its adjusted capacity | trial-4 |
| detailed routing | no violation | not finished: 54,890 violations after the first pass, most at M2 pin access | trial-4 |
| setup and hold, all modes, SS and FF | no negative slack | not judged on a routed design; after global routing the flow reads setup WNS -2.3 ps and no hold miss | trial-4, signoff slack |
| IR drop | 2% a rail | not run (needs the routed design) | trial-4, signoff ir |
| DRC, LVS | clean | not run (no GDS) | trial-4, signoff drc and lvs |
| gate-level bench | pass | not run (no final netlist) | trial-4, signoff gatesim |

## Open items

Every miss of a check stands in signoff/pending with its figure. Beyond those:

- Detailed routing has not finished on either design. Per-layer adjustments in flow/scripts/global_route.tcl (0.55
  on M2, 0.40 on M3, 0.25 on M4, 0.15 above) cut M2's demand by a third at global routing and the first pass's count
  from 70,199 to 53,600 (trial-3); trial-4's first pass took 45 minutes on 12 threads and left 54,890, two thirds of
  them M2 end-of-line keep-outs and rechecks beside cell pins, and its second pass was far slower. The next step is
  pin access at M2 (placement padding, a higher M2 adjustment), judged on the first pass, since the router cannot
  resume a stopped routing (runs/trial-4).
- Detailed routing holds 45 to 49 GB at this size whatever its thread count; on the 47 GB machine it runs with a
  swap file.
- The routed checks of the sign-off command (routing, antenna, grid, parasitics, slack in every mode at SS and FF,
  clocks, electrical, power, IR drop, DRC, LVS, equivalence, the RTL match of the final netlist, structure,
  crossings, gate-level simulation) have not run, because there is no routed database yet. `make signoff` has not
  been run from a clean checkout. `signoff run --early` on trial-4's global routing passes lock, placement,
  exceptions, constrained and sdc.
- The macros' clock (455.7 to 501.3 ps at SS) arrives inside the registers' spread instead of ahead of it (design
  review R8), with SLVT BUFx8 macro buffers; the tree stage inserted 2,092 hold buffers.
- Clock insertion exceeds 350 ps on clk at both corners and 420 ps on clk_axi at SS, and clk's skew exceeds 80 ps at
  both corners, all at the placement estimate (trial-4). The skew comes from lane 2's registers, whose cells were
  placed in two pieces.
- The bench's ten runs take 46 s of simulation, over the 40 s aim. CI takes about two hours, far over its 20-minute
  aim, mostly in synthesis and placement of the full design.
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
checkout takes more than seven hours on 8 to 12 threads (trial-4: synthesis 30 minutes, placement 50, clock tree 25,
global routing 45, detailed routing not finished in 2 h 40 min), and detailed routing needs about 50 GB of memory.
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
