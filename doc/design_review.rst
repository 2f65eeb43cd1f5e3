Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the failing case,
its severity, the fix that the specification now holds, and the test or run that covers it. Rows R1 to R9 come from the
first review of the plan; rows S1 to S5 from a second reading of the plan and the requirements, and S6 from a
failing bench run. Rows T1 to T4 come from a review of the build at two lanes (``LANES = 2`` in srp_top), and rows U1 to U10 from the
closure of trial-5's misses. Rows V1 to V5 come from simulations at the ports of the signed-off release 1.0 at the
shortest resets and with commands back to back.
Where the covering test does not exist yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 16-bit scaled fixed-point inverse fails at both ends of the Gram range: at 30 dB a correlated add gives a
       negative diagonal, above G/a = 2^15 a remove divides by zero, and G = 0 wraps aB = 1.0 to -1.0 (MCS 13 for no
       channel).
     - high
     - Every stored entry is a float (24-bit mantissas, shared exponent for I and Q), every sum is exact in a 100-bit
       accumulator and rounded once, s is clamped to at least a, and every reciprocal input to one accumulator step.
     - Model accuracy runs against double precision for the zero_gram, corr_pool, remove_high and corr_repeat cases;
       bench run ``numeric`` on the same cases, zero_gram right after BIST.
   * - R2
     - A command accepted in the middle of a Gram set tears the set (indefinite G, division by zero), and a write
       accepted with the command meets a lane read on a single-port bank.
     - high
     - ``gram_index[15]`` marks the last word of a set. One arbiter grants the banks to the ingress or a search; a
       command is granted only with no set open and the ingress pipeline empty.
     - Bench run ``ordering``: a command at word 1,000, in the same cycle as a write and in the cycle after the last
       word, each compared with the model.
   * - R3
     - A write of the regularization during a search makes later adds inconsistent with earlier ones (SINR 6 to 9 dB
       high).
     - medium
     - Every register that a search reads is copied to a shadow when the command is accepted.
     - Bench run ``ordering``: A_REG written in the middle of a search, result compared with the model at the old value.
   * - R4
     - A reset asserted in a cycle with a handshake high completes the transfer at the sender while the logic drops it.
     - high
     - Both reset edges are synchronized (three stages). Every port ready and valid is its register ANDed with the
       second and third stages of its domain's synchronizer, so it is low from the second edge with the reset low,
       one cycle before the logic enters reset. The specification states the minimum lengths and what a reset does to
       a transfer in progress.
     - Bench runs ``reset_core``, ``reset_axi`` and ``reset_short``: each reset inside a cycle with each handshake
       high, an access in the first cycle after each reset; the monitor checks every ready and valid from the second
       edge of each reset. Run ``reset_ports`` (rows V1 to V4).
   * - R5
     - ``scan_en`` held by case analysis in every mode fails the constrained check and leaves shift hold unrepaired.
     - high
     - ``scan_en`` is held at 0 in ``func`` and ``bist`` only, and is a timed input on ``clk`` in ``shift``; the flow's
       constraints leave ``scan_en`` and ``test_mode`` free.
     - ``signoff run --early`` in CI; shift-mode hold at the fast corner comes with the first full sign-off run.
   * - R6
     - A registered ``axi_phase`` is one core cycle late, and a toggle reset by ``rst_n`` stops ``clk_axi`` for the
       whole core reset, so an AXI reset inside it never acts.
     - medium
     - ``axi_phase`` comes from a twin of the toggle (same D). The toggle runs through every reset and is set to a
       defined phase when the core reset is released.
     - Bench AXI master that follows ``axi_phase``; bench run ``reset`` with an AXI reset inside a core reset and a core
       reset during AXI reads; the four-state simulation.
   * - R7
     - 10 um macro channels leave 6 um rows without taps, and 18 um channels overflow the outline with the old macro
       order.
     - high
     - 18 um channels, inverse macros abutted back to back, the results macro and rate table at the east ends of the
       rows. The floorplan script stops when a row is wider than the core.
     - CI floorplan check (row widths, keep-outs, tap rows) and ``signoff run --early`` taps on the placed database.
   * - R8
     - Macro clocks on the register leaves give hold misses of 23 to 38 ps at every macro input at the fast corner.
     - high
     - Each macro gets its own clock buffer above the register leaves. With BUFx16f buffers two levels above the
       leaf, the macros' clocks come within 17 ps of the registers that drive them at the fast corner, not 30 ps
       ahead. The specification now asks for hold at every macro input met by hold repair with the flow's 10 ps
       margin instead, which costs a few hold buffers on each input and no delay chains.
     - Fast-corner hold on the macro inputs in ``func`` and ``bist`` in the sign-off's slack check (trial-6).
   * - R9
     - One mux and one observation flop on every macro input exceeds the 5,000-cell BIST estimate.
     - medium
     - The write mask is driven in two 32-bit halves, and the inputs are XOR-compacted into a few observation flops.
     - Cell count of BIST and collars at the first synthesis, in the run records.
   * - S1
     - With 13-bit mantissas, removing a station correlated to 0.999 (G = 1, a = 2^-16) leaves B_AA off by 0.1, so a
       later correlated add looks well separated and gets too high an MCS.
     - high
     - Off-diagonal entries take a whole 64-bit word (24-bit mantissas), diagonals a 32-bit half, and u stays in lane
       registers. Every sum is exact before its single rounding.
     - Model case ``corr_repeat`` against double precision and bench run ``numeric`` on it. The row stays open: the
       model shows 2.65 dB of SINR error on a pool correlated to 0.999 at G/a = 2^14 (``corr_pool``), and up to 23 dB
       for exactly collinear stations at G/a = 2^16 after repeated rejected trials (``corr_repeat``), where a downdate
       amplifies the rounding of the earlier remove. Over 30 pools each at G/a = 2^16 with positive definite Gram
       blocks (``model/accuracy.py``, specification, Number formats), the worst error is 1.37 dB without correlated
       pairs and up to 26.3 dB with pairs correlated to 0.99 or more. Restoring the inverse saved before a trial, instead of downdating
       it, would remove the drift; it needs memory that the inverse macros do not have today.
   * - S2
     - A reset of one domain leaves the other domain's port open: the AXI port accepts a rate-table write while the
       core is in reset, and a command copies registers that are being reset.
     - high
     - AXI4-Lite readies fall with the core reset too, and an access already waiting on the core is answered with
       SLVERR. ``sch_cmd_ready`` stays low during an AXI reset.
     - Bench run ``reset``: each reset alone with traffic on the other domain's port.
   * - S3
     - With registered readies, back-to-back Gram sets keep a waiting command out for as long as the sets continue.
     - medium
     - With a command waiting, ``gram_ready`` falls in the cycle after the last word of the open set.
     - Bench run ``ordering``: back-to-back sets with a command waiting.
   * - S4
     - Logic fed by SRAM read data, the BIST comparators included, sees unknown data at scan capture, so a comparator
       stuck at "equal" is not detected.
     - medium
     - In ``test_mode`` the collar holds the macro's write enables off, so that contents preloaded by a BIST pass stay
       known during scan. The functional enable in front of the collar mux stays observed by the compaction flops.
     - No ATPG tool is run in this project, so the fault coverage behind the macros is not measured; the row stays open.
   * - S5
     - BIST also overwrites the rate table and the results, but the plan asked only for the Gram sets to be reloaded.
     - medium
     - The specification states that BIST overwrites all 18 macros and that the rate table and the Gram sets must be
       written again before the next search.
     - Bench run ``bist``: after the march, the table and Gram sets are written again and a search is compared with
       the model.
   * - S6
     - A denominator that saturates negative (a pair far from positive definite with a large noise term) gave table
       index 255 instead of 0, so a member with no usable SINR scored as the best.
     - high
     - The SINR stage registers the denominator's sign, and a negative denominator gives index 0 as the
       specification's SINR section says. A zero denominator still gives 255.
     - Bench run ``den_saturated`` (model case with N = 2^30), which failed before the fix.
   * - T1
     - At two lanes the core shrinks to about 288 x 180 um (52% of about 140,000 cells and the 18 macros at 1.6:1),
       but the IR-drop sources in the sign-off configuration are still those of trial-4's 349 x 218 um core. 28 of
       the 80 VDD points (x = 296.16, 317.76 and 339.36 um, and y = 214.66 um) and 25 of the 64 VSS points
       (x = 293.76, 315.36 and 336.96 um, and y = 189.66 um) lie outside the two-lane core.
     - high
     - Generate the sources again with scripts/power_sources.py from the two-lane floorplan database. About 52 VDD
       and 39 VSS crossings remain, and the Power section must give those counts.
     - The sources were generated again from trial-5's floorplan (52 VDD and 39 VSS points). signoff ir on
       trial-5 then read 13.8% on VSS and 5.6% on VDD, a miss of the grid itself that stays listed.
   * - T2
     - The Gram memory map says that lane l reads banks 2l and 2l + 1. At two lanes, tone group 20 is written to
       bank 5 (t / 4), and lane 1 reads it from its own ``gen_gram[1]``, which is bank 5. By the text, lane 1 reads
       banks 2 and 3, which hold tone groups 8 to 15 of lane 0.
     - medium
     - Lane l reads banks l * 8 / LANES to (l + 1) * 8 / LANES - 1. The RTL is right, so only the specification
       changes. The lane's order of its tone groups (local step k takes bank k mod (8 / LANES), block k / (8 / LANES))
       should be stated next to it.
     - Bench runs ``numeric`` and ``ordering`` at two lanes (scripts/bench_lanes.sh 2) compare every result with
       the model through this map, and both pass.
   * - T3
     - The Size section and the pending list keep the four-lane misses (239,501 cells against 150,000, and 23,586
       scan flops with a longest chain of 1,475). At two lanes the estimate is about 139,000 cells (trial-4's count
       less two lanes of about 50,300) and at most about 15,600 scan flops (trial-4's count less two lanes of 3,998,
       trial-1's figure), which is at most 975 a chain when the chains are as even as in trial-4. Both targets are
       then met, the scan target by only a few percent.
     - low
     - Record the two-lane synthesis and scan stitching in runs/, and take the size and scan rows out of the pending
       list once they are measured there. The Size section must give the two-lane figures.
     - Trial-5: 128,365 cells in signoff size (142,182 in the synthesis report) and 14,940 scan flops in 16
       chains of at most 934 (scripts/scan_chains.py). Both rows are out of the pending list.
   * - T4
     - The README's targets table and open items give trial-4 figures for four lanes as the block's results. These
       include the move time of 1,518 cycles, the core of 349 x 218 um, the clock insertion and skew, the scan
       chains and the skew from lane 2. Its coverage and mutant figures came from a bench that then built four lanes.
       The committed bench now builds two lanes, where the move takes 2,441 cycles (1,220.5 scaled to four lanes,
       against 1,600).
     - medium
     - Give the two-lane figures from a recorded two-lane run, with four-lane figures kept only as history. Run
       coverage and mutants again at two lanes. The RTL change after the freeze (commit ef83c4a) also needs its run
       record.
     - Trial-5's whole sign-off run at two lanes: bench passes, coverage 99.6% of lines and 99.1% of branches,
       mutants 28 of 30 and 14 of 20 in control logic. The README and runs/trial-5 give the two-lane figures.
   * - U1
     - The static drop was 13.8% on VSS and 5.6% on VDD against 2% (trial-5). The SoC feeds each rail only where its
       straps, 50 um apart a rail, cross the block's M9 straps, which were 1.6 um wide at 21.6 um, so the current ran
       up to 42 um in thin M9. Rows next to a macro also ran 40 um of rail without a via to M5 under the macro grid's
       halo, and the worst VDD point was in such a row.
     - high
     - M8 and M9 straps 1.7 um wide at 5.4 um (the M6 pitch), M7 straps at 5.4 um, wider M5 and M6 straps, wider M5
       straps over the macros, and no macro-grid halo above and below a macro. The estimate on trial-5's layout
       (``make ir-estimate``) fell from 8.3% to 1.16% on VSS and from 3.1% to 0.64% on VDD at the current SRAM power.
     - The sign-off's ir check on trial-6.
   * - U2
     - Global placement split the reciprocal unit in two, the divider west of lane 1's logic and the SINR engine east
       of it, because the two halves share no net. Paths into the unit missed setup by 97 ps at placement.
     - medium
     - A region in the middle of the band holds the unit during global placement and is removed afterwards.
     - Trial-6's placement (one block between the lanes, paths into the unit +48 ps at placement in the placement
       trial of the same scripts).
   * - U3
     - The clock report read insertion delay without the SDC's 5% late derate, so trial-5's 345.4 ps on ``clk`` met
       350 ps in the report and is 362.6 ps with the derate that the requirements give.
     - high
     - The report applies the SDC's derates and fails when the derated tree is not about 5% slower than nominal. The
       tree now has a two-buffer trunk, its own feed for the divider gate and BUFx12f leaves.
     - ``make clock-report-bad`` (a damaged tree and an SDC without derates both fail); clock report on trial-6.
   * - U4
     - The IR analysis added the whole specified SRAM power on top of the power of each macro's own view, so trial-5
       counted each single-port SRAM at about 6.3 mW and the two-port one at 10 mW (143 of 197 mW in the macros).
     - medium
     - The limits now add 0.68 mW to each single-port macro (3.5 mW in all) and nothing to the two-port one, whose view
       alone draws 5.51 mW, 1.01 mW above the specified 4.5 mW.
     - The sign-off's power and ir checks on trial-6.
   * - U5
     - Synthesis widened register arrays into memories, recoded state machines and merged equal registers, so 944
       RTL and 719 netlist registers found no partner in the sign-off's rtl check and 6,599 next states differed.
     - medium
     - Register arrays are mapped to flip-flops before the memory passes, state registers keep their encoding, and
       flip-flops are kept. The keep on every flip-flop also keeps 46 register bits that nothing reads.
     - The rtl check passes on trial-6's routed database (6 of 6 items, every register proved).
   * - U6
     - After the synthesis change of U5, setup at SS after global routing misses by about 150 ps in lane 0's
       multiply-accumulate (u_mac.real_accumulator), against 12 ps in trial-5.
     - high
     - Open. Synthesis variants of the U5 change (no keep, keep on the 56 registers whose merging broke the pairing,
       each part alone) gave ideal-clock slacks of 44 to 120 ps on this path against 190 ps in trial-5, and the two
       lanes, which differ only in a bank decode, differ by up to 120 ps within one run. The loss follows ABC's
       mapping of the lane, not the keep. The committed script (the state encoding held only on register outputs)
       gives 120 ps and passes rtl. The path starts at the accumulate-mode decode of ``stage_op``, whose result
       selects the 200-bit base mux through three buffer levels, so registering that decode one stage earlier is
       the structural fix, an RTL change that this row gives the reason for. Trial-7 registers the decode from
       stage 5 (commit d8e85bc): setup is met after the clock tree (+0.1 ps), misses by 65.7 ps after global
       routing and by 86.0 ps with the sign-off's parasitics, and the ECO's repair reads +4.5 ps.
     - Trial-6 (global routing and sign-off slack); trial-7 (runs/trial-7/record.rst) and its whole sign-off run.
   * - U7
     - The ECO's repair read +4.5 ps of setup slack after its changes, and the sign-off found -73.3 ps on the same
       path, where an adder net of 31 fF was left unbuffered (trial-7).
     - high
     - Closed for trial-12's database, open for the estimate (see the end of this cell). The ECO's timing of the
       nets that it changes is not the sign-off's. Unchanged nets keep the read
       parasitics (a probe on the flow's small example block: with the extracted parasitics read back scaled eight
       times, the worst slack did not move through ``global_route -start_incremental`` and ``repair_design``).
       Trial-8's ECO log showed the changed nets timed with wire load models (EST-0027), which add no wire in this
       kit, and its rebuffering failing there (428 RSZ-0075). Commit 2e14f39 sets a placement estimate before the
       sign-off's parasitics are read; trial-9 routed and signed off that ECO: its repair read +20.6 ps, and the
       sign-off found -68.8 ps on the same path as before the ECO (-57.0 ps). On trial-8's base database the
       placement estimate reads 41 ps more slack than the sign-off's parasitics on average over the 1,000 worst
       endpoints (+27.6 against -57.0 ps at real_accumulator[97]), and a net that the repair changes is timed with
       it from then on. A uniformly scaled estimate is pessimistic by 68 to
       105 ps, since the error is net by net. The estimate that ``estimate_parasitics -global_routing`` gives on
       the routed database is within 8 ps on average on the 100 worst endpoints (-4.2 ps over the 1,000 worst).
       The ECO now repairs on that estimate (flow/scripts/eco_timing.tcl, commit eff157a). In trial-10 its repair
       read +1.5 ps of setup and +5.0 ps of hold, and the sign-off's parasitics of the routed result read -13.4 ps
       and -0.006 ps, so the gap fell from 89 ps (trial-9) to about 15 ps on setup; the hold margin is raised to
       10 ps for the 5 ps that hold lost (row U10). The first round keeps a 5 ps hold margin, as in trial-10, and a
       second round (mk/eco2.mk, trial-11) repairs the routed result with the sign-off's parasitics of it; there the
       global-routing estimate found routes that miss pins (RSZ-0074), and the placement estimate of the nets that
       it touched read two pin swaps as 8 to 11 ps of gain, while the sign-off found -0.71 ps of setup and -0.29 ps
       of hold. Closed for the signed-off database by the Vt stage (mk/eco_vt.mk, trial-12), which changes only Vt
       flavours, so that no wire changes and every change is judged with the sign-off's own parasitics: its session
       read +7.2 ps of setup and +2.1 ps of hold, and the sign-off read the same. The estimate itself is no closer
       than before; the stage's reach is what flavours can give.
     - Trial-9's ECO log, its sign-off on the variants eco and eco_route, and the comparison of the estimates on
       trial-8's base database (runs/trial-9/record.rst); trial-10's ECO log and sign-off (runs/trial-10/record.rst);
       trial-11's round and sign-off, trial-12's stage and sign-off (runs/trial-11/record.rst,
       runs/trial-12/record.rst).
   * - U8
     - The clock trunk's non-default rule doubles the M5 width, an even multiple of the minimum, which M5.W.3 forbids:
       two markers next to the trunk buffer clock_trunk_1 (trial-7).
     - medium
     - Closed in the windows that the deck judges. The rule now triples the M5 to M7 width (flow/scripts/cts_prepare.tcl,
       commit 9e4c54e), since M5.W.3, M6.W.3 and M7.W.3 forbid even multiples. Trial-8's drc check found no marker in
       its 114 of 570 windows; it judges a sample, so the other windows are not shown clean.
     - Trial-8's drc check (runs/trial-8/record.rst).
   * - U9
     - The early clock that the tree gives the four accumulate_mode registers (flow/scripts/cts_skew.tcl) uses up the
       skew budget: with extracted parasitics clk skew reads 92.0 ps at SS and 81.3 ps at FF against 80, from lane 1's
       ``accumulate_mode[1]`` (252.3 ps) to a register of clkbuf_leaf_179 (344.4 ps), the leaf with the worst clock
       slew (trial-8). The tree stage's estimate had read 64.8 ps.
     - medium
     - Closed on trial-9's routed ECO database: the ECO's split of clkbuf_leaf_179 brought the latest register in to
       324.8 ps, and clk skew reads 72.4 ps at SS and 62.5 ps at FF against 80. The early end is still the mode
       register (252.4 ps), so the margin is 7.6 ps at SS; the early clock stays while the worst setup path runs
       from the accumulator's own registers, and is to be given up or limited if the tree changes.
     - Own clock report on trial-9's variant eco_route (runs/trial-9/record.rst); the listed misses
       clock_skew_clk_slow and clock_skew_clk_fast are removed.
   * - U10
     - The ECO's sizing stalled short of zero at its own estimate on the accumulator paths (trial-9's probe:
       -13.9 ps at real_accumulator[97]). That path was captured 54 ps before its launch, on a leaf at the early end
       of the tree, and launched by an LVT scan flop, which the resizer never swaps since scan flops are excluded
       cells.
     - high
     - Closed for trial-12's database (see the end of this cell). The ECO gives every SDFHx1 that launches or
       captures a path under its setup margin the SLVT flavour
       (914 flops in trial-10), and delays by one buffer each leaf whose registers capture a failing path while the
       paths that it launches to other leaves, its hold and the latest register arrival leave room
       (flow/scripts/eco_skew.tcl, 12 leaves in trial-10). Trial-10's repair then started at -41.6 ps instead of
       -57.0 ps and read +1.5 ps; the sign-off read -13.4 ps on the ECO's database. Its worst path runs from
       ``accumulate_mode[0]`` to ``real_accumulator[81]`` on clkbuf_leaf_112, a leaf that the step kept within its
       5 ps margin under the latest register arrival; the step now goes up to the latest arrival, and the hold
       margin is 10 ps, since hold at one delayed leaf lost 5 ps to the sign-off (-0.006 ps). The step also delayed
       the split leaf clock_split_1, whose arrival it read at 290.7 ps while its registers became the latest of the
       block at sign-off (334.7 ps, clk skew 82.2 ps against 80), so split leaves are now left alone. A probe of
       these changes (commit cd67a16), stopped before routing, read -9.4 ps at its estimate, since clock_split_0,
       whose registers capture at -45.5 ps, then keeps its clock: the split leaves' arrival must be read correctly
       in the ECO's session before they can be delayed. That change was undone: the first round is again the one
       that made trial-10's database, and a second round on its routed result (trial-11) reads every clock net that
       it does not change with the sign-off's parasitics. It took out the two delay buffers whose registers arrived
       within 5 ps of the skew limit after the earliest register (clk skew 82.2 to 75.8 ps at SS) and delayed
       clkbuf_leaf_112 and clkbuf_leaf_113 (setup -13.4 to -0.71 ps at sign-off). The Vt stage (trial-12) then moved
       two capture leaves' delay buffers to RVT and one launch flop to RVT: the whole sign-off on its database
       passes slack (setup +7.2 ps at SS, hold +2.1 ps at FF). Closed for that database; open until a build from a
       clean checkout signs off the same way.
     - Trial-10's ECO log and sign-off (runs/trial-10/record.rst); trial-11 and trial-12 (runs/trial-11/record.rst,
       runs/trial-12/record.rst).
   * - V1
     - Readies and valids loaded from the second reset stage fall only at the third edge. At the minimum reset length
       a Gram word is taken after the release and dropped by the reset, the result of a discarded command is
       offered after the release, and a B or R beat of an access that the reset dropped reaches a master that was
       reset with the block.
     - high
     - Each ready and valid is ANDed with its domain's port enable (row R4); the handshakes use the gated ports.
     - Bench run ``reset_ports``: a Gram set written again from the first cycle after a 3 ns core reset and an
       EVALUATE of every station, a result waiting through a 3 ns core reset, each with the reset low at three edges
       and at two (a 3 ns pulse whose first edge resolves high), B and R beats waiting through a 4 ns AXI reset.
   * - V2
     - A rate-table write held behind a held read is carried out only after the next search, and a held results read
       returns the empty list of the next command, when that command follows the result within a few cycles.
     - high
     - After a result, ``sch_cmd_ready`` stays low until every rate-table and results access that the search held is
       carried out on the core side (``core_write_waiting`` and ``core_read_waiting`` from srp_regs).
     - Bench run ``held_next``: a held write behind a held read, and a held RESULT_0 read, each with the next command
       offered 0 to 3 cycles after the result (cases back_to_back and back_to_back_entry). The same run takes a
       rate-table write, a rate-table read and a RESULT_0 read with no command held, which must leave
       ``sch_cmd_ready`` high until they are answered, and offers a SEARCH 2 to 5 cycles after each handshake, which
       must be taken in its first cycle. In every run the monitor flags ``sch_cmd_ready`` low with no command held,
       outside the resets, an open Gram set and the accesses that the last search held.
   * - V3
     - A core reset that the first stage samples once lowers the second stage for one ``clk`` cycle, which no
       ``clk_axi`` edge may sample: an accepted rate-table write is then carried out and answered OKAY.
     - high
     - srp_regs stretches the core's port enable to two ``clk`` cycles before the ``clk_axi`` logic uses it.
     - Bench run ``reset_ports``: a rate-table write whose handshakes come just before a once-sampled core reset is
       answered SLVERR.
   * - V4
     - With a reset sampled once, the second stage rises again in the cycle that ends with the logic's reset edge, so
       a port gated with it alone reopens while the logic resets: a command is taken and lost, and a discarded result
       is taken.
     - high
     - The port enable is the second and third stages together.
     - Bench run ``reset_ports``: a command offered from the release and a result waiting through a once-sampled
       core reset, and a once-sampled AXI reset.
   * - V5
     - A 2 ns core reset may be sampled by the first stage at its last edge only. The second stage then falls one
       edge after the release, so a command offered at that edge is taken and dropped by the logic's reset (no
       result), and a Gram set's first word taken there lets a later command read the partial set.
     - high
     - The minimum ``rst_n`` length is three ``clk`` cycles (3 ns), which the first stage samples at least twice, so
       every port is closed at the first edge after the release. ``axi_rst_n`` keeps 4 ns, because an AXI4-Lite
       master raises a valid only after the reset is high.
     - Bench run ``reset_ports`` (part ``offers``): an EVALUATE and a set's first word offered at the first edge
       after a 3 ns core reset, with the reset low at two and at three edges, the rest of the set 40 cycles later
       and an EVALUATE of every station after the ports open. Both commands are answered, the second after the
       set's last word. Runs ``reset_short`` and ``reset_core`` at 3 ns and longer.
