ASPIRING-SRP specification
==========================

ASPIRING-SRP is the MU-MIMO post-precoding SINR and rate predictor of a Wi-Fi 7 access point SoC.
The MU scheduler sends it a pool of up to 16 candidate stations. The block searches for the best group of up to eight,
predicts the post-precoding SINR of every member on each of 32 tone groups, maps it to capacity and an MCS,
and returns the best group with an MCS for each member and a group score.
One instance is built flat in ASAP7 at 1.0 GHz, with memory BIST and scan.

The ports and registers are specified in the interface specification (doc/interface.rst).
This document holds the algorithm, the number formats, the memory maps, the schedule, clocks, resets, test and floorplan.

Block overview
--------------

.. code-block:: text

   gram_* ──> srp_ingress ──> Gram banks (8 x 256x64, four per lane)
                                  │
   sch_cmd ──> srp_seq ──moves──> srp_lane x LANES ──> inverse macros (8 x 128x64 two-port)
      ▲          │  ▲                 │  ▲
      │          │  │                 ▼  │ reciprocal
   sch_res <─────┘  └── score ── srp_rate <── srp_recip (Schur reciprocal, SINR, table index)
                 │                    │
        results macro (256x64)   rate table (256x32)
                                      ▲
   s_axi_* ──> srp_regs (clk_axi) ────┘ configuration, rate table, results, BIST status
   bist_* ──> srp_bist ──> one collar a macro

``LANES`` is 2 in the build, which keeps the block under its size limit (see Size). Four lanes are also built and
tested with scripts/bench_lanes.sh 4.
Lane ``l`` owns ``TG_PER_LANE = 32 / LANES`` tone groups, from ``l * TG_PER_LANE``.

Stations, slots and the group
-----------------------------

- Stations are numbered 0 to 15. A group holds at most eight members.
- Each member sits in a slot (0 to 7). Members always occupy slots 0 to k-1 for a group of k:
  an add takes the lowest free slot, and a remove frees a slot that the next add fills again.
- The sequencer keeps the slot map (slot to station) and the member mask, and sends both with each move.

Number formats
--------------

The Gram data are integers. The inverse spans the whole range from a station with no channel
(G = 0, so aB = 1 exactly) to G/a of 2^16 and pairs correlated to 0.999, so every stored and internal value
is a small floating-point number, and every sum is formed exactly in a wide fixed-point accumulator and rounded once.
The range holds for Gram blocks that are positive definite once the stations with no channel are left out. Rounding
a channel's Gram matrix to integer words can leave a block of as many stations as antennas indefinite, the more often
the smaller the norms, even with no pair near 0.999, and the SINR of such a block has no double-precision value to
meet.

Over positive definite blocks at G/a = 2^16 the SINR stays close to double precision only while no pair is strongly
correlated. We measure it with ``python3 model/accuracy.py --correlation C``: 30 pools built as model case
``corr_pool`` (16 stations, 8 antennas, stations 0 and 1, 3 and 4, 6 and 7, 9 and 10 correlated to C), a set so that
the largest norm is 2^16 a, and a SEARCH of 24 trials over all 16 stations. The script stops unless every Gram block
that the searches form is positive definite. The error is the worst over every move, tone group and member, with
both SINRs clipped to the rate table's range (-12 to 84 dB) and a negative denominator counted as an SINR below it.

.. list-table::
   :header-rows: 1

   * - C
     - largest pair correlation reached
     - worst SINR error
     - largest table index difference
     - pools above 10 dB
   * - 0 (no pair correlated)
     - 0.903
     - 1.37 dB
     - 4
     - 0 of 30
   * - 0.99
     - 0.992
     - 26.3 dB
     - 70
     - 10 of 30
   * - 0.998
     - 0.9989
     - 25.5 dB
     - 68
     - 22 of 30
   * - 0.999 (rounding takes some pairs just above the range)
     - 0.9995
     - 19.5 dB
     - 52
     - 28 of 30

The accuracy against double precision is therefore not met over the whole range. With pairs correlated to 0.99 or
more at G/a = 2^16, a member's SINR can be up to 26 dB from double precision, which keeps design review row S1 open.
Far outside the range, at a regularization of 2^23 with a collinear pair (model case ``large_a``), inverse entries
fall below the accumulator's unit and the SINR is up to 78 dB from double precision, although the RTL still matches
the model bit for bit.

.. list-table::
   :header-rows: 1

   * - name
     - bits
     - layout
     - value
   * - Gram cross-correlation
     - 32
     - I [31:16], Q [15:0], two's complement
     - I + jQ
   * - Gram norm
     - 16
     - unsigned
     - G_jj
   * - CF (complex float)
     - 56
     - I mantissa [55:32], Q mantissa [31:8], exponent [7:0], all two's complement
     - (I + jQ) 2^e
   * - RF (real float)
     - 32
     - mantissa [31:8], exponent [7:0], two's complement
     - m 2^e
   * - accumulator
     - 100
     - two's complement, LSB weight 2^-48
     - acc 2^-48

Normalized CF and RF values have the larger mantissa magnitude in [2^22, 2^23], or are exactly zero
(mantissas and exponent all zero). Every value that the datapath produces is normalized.

Exact sums and rounding
~~~~~~~~~~~~~~~~~~~~~~~

Every arithmetic result is written as ``NORM(sum of terms)``. The rules below are normative, and the reference model
(model/srp_arith.py) implements them word for word.

- A term is a product of two mantissas (or one mantissa) at exponent e. It enters the sum as
  ``floor(p * 2^(e + 48))``, which is a left shift for e + 48 >= 0 and an arithmetic (flooring) right shift otherwise.
  A term outside [-2^95, 2^95 - 1] saturates to that range.
- A Gram cross-correlation is a CF operand with 16-bit mantissas and e = 0; a Gram norm is an RF operand with e = 0.
  The constant 1 is an RF operand with mantissa 1 and e = 0.
- Complex products are formed exactly: (a + jb)(c + jd) gives the terms ac - bd and ad + bc at the common exponent.
  A conjugate negates the Q mantissa before the product, and a subtracted term negates its operand before the product,
  so its floor is floor(-p), not -floor(p).
- A mantissa of -2^23 can occur, so a negated or conjugated mantissa needs 25 bits (and a negated Gram Q of -32768,
  17 bits). Multiplier operands are 25-bit signed.
- A stored border entry that is conjugated after rounding (f < i) cannot hold a Q mantissa of -2^23 negated. No case
  reaches it; the reference model stops with an error there and the RTL wraps, and the rule is still open.
- The sum of at most 16 terms is exact in 100 bits. It saturates to [-2^95, 2^95 - 1] before rounding.
- ``NORM_C(re, im)``: with m = max(|re|, |im|), the result is zero when m = 0. Otherwise n = bit length of m,
  s = n - 23, and each part is shifted right by s with floor rounding (or left by -s); the exponent is s - 48.
- ``NORM_R(x)`` is the same on one part.
- Rounding is therefore toward minus infinity. Its bias is about 2^-24 of a value for each operation, which we
  accept because every search starts from the empty group.

Reciprocal
~~~~~~~~~~

``RECIP(x)`` for an RF value x = m 2^e:

- If m <= 0 the input is replaced by one step of the accumulator (m = 2^22, e = -70).
- q = floor(2^45 / m), so q lies in [2^22, 2^23].
- The result is (q, -e - 45), or (2^22, -e - 44) when q = 2^23.

Base-2 logarithm
~~~~~~~~~~~~~~~~

``LOG2(x)`` for a positive normalized RF value x = m 2^e is a fixed-point number with 8 fraction bits:
``(e + 22) * 256 + ((m >> 14) & 255)``. It is piecewise linear between powers of two, with an error below 0.09 of
a unit of log2 (0.26 dB), which is under the width of one table bin.

Gram memory map
---------------

A tone group holds 64 Gram words of 64 bits, written by the sounding engine through the ingress.

- Word w in 0 to 59 holds the cross-correlations number 2w (bits [31:0]) and 2w + 1 (bits [63:32]).
  Pair number p enumerates (i, j) with i < j in row order: (0,1), (0,2), ..., (0,15), (1,2), ..., (14,15),
  so p = i * 15 - i * (i - 1) / 2 + (j - i - 1).
- Words 60 to 63 hold the norms: word 60 + q holds G_jj of station 4q + n in bits [16n + 15 : 16n].
- G_ij for i > j is the conjugate of G_ji.
- Tone group t is held in Gram bank t / 4, at address (t mod 4) * 64 + w. Lane l reads banks l * 8 / LANES to
  (l + 1) * 8 / LANES - 1, so a lane's Gram read needs a two-way bank select with four lanes. With two lanes the read
  data is registered per pair of banks and selected in the next cycle, and the lane's local step k takes bank
  k mod (8 / LANES) of its own, at block k / (8 / LANES).

Inverse memory map
------------------

For each of its tone groups, a lane keeps B = (G_S + aI)^-1 for the current group S, indexed by slot.

- Tone group t of lane l has local number n = t - l * TG_PER_LANE. It is held in inverse macro n / 4 of the lane
  (two macros with four lanes, four with two lanes), at address (n mod 4) * 32 + w.
- Words 0 to 27 hold the off-diagonal entries B_pq (p < q), one CF in bits [55:0], in pair order
  (0,1), (0,2), ..., (0,7), (1,2), ..., (6,7). Bits [63:56] are written as zero.
- Words 28 to 31 hold the real diagonal: word 28 + q holds B_ii of slots 2q (bits [31:0]) and 2q + 1 (bits [63:32])
  as RF. One entry is written with the write mask in two 32-bit halves.
- B_qp for p < q is the conjugate of B_pq. Words of free slots are never read.
- The bordering vector u and the partial sums stay in lane registers; they are not stored.

Lane algorithm
--------------

All equations are for one tone group; a move runs them for every tone group. M is the member slot set before the move,
``st(i)`` the station in slot i, a the regularization (RF) and b, g read from the Gram banks.

Add station j into free slot f:

- b_i = G[st(i), j] for i in M, and g = G_jj.
- u_i = NORM_C( sum over l in M of B_il b_l )
- acc = g + a - sum over i in M of Re( conj(b_i) u_i ), exactly. If acc < floor(a 2^48) it is set to that value,
  so s is clamped to at least a. Then s = NORM_R(acc).
- r = RECIP(s), from the reciprocal unit.
- v_i = NORM_C( r u_i ) for i in M.
- B'_il = NORM_C( B_il + v_i conj(u_l) ) for i < l in M, and B'_ii = NORM_R( B_ii + Re(v_i conj(u_i)) ).
- The border: the value at (i, f) is NORM_C( -v_i ), stored at pair (min(i,f), max(i,f)) and conjugated when f < i.
  B'_ff = r.

Remove the station in slot m:

- r = RECIP(B_mm).
- w_i = NORM_C( r B_im ) for i in M without m.
- B'_il = NORM_C( B_il - w_i B_ml ) for i < l, and B'_ii = NORM_R( B_ii - Re(w_i B_mi) ), for i, l in M without m.

A swap is a remove followed by an add, done tone group by tone group.

After every move the lane forms, for each member i of the new group, the off-diagonal row energy
``L_i = NORM_R( sum over members l != i of |B_il|^2 )``, where each |B_il|^2 is one term (I^2 + Q^2 at twice the exponent).
It sends B_ii and L_i of every member, with the tone group, to the reciprocal unit for the SINR.

SINR and table index
--------------------

With ZF-regularized precoding W = H^H B, the effective channel is G B = I - aB. The SINR of member i is

   SINR_i = (1 - a B_ii)^2 / ( a^2 L_i + N T ),   T = sum over members l of ( B_ll (1 - a B_ll) - a L_l )

where T is the precoder's total power before normalization and N the noise register (noise power over transmit power).
The reciprocal unit computes it in this order, with a2 = NORM_R(a a) formed when the command is accepted:

- x_i = NORM_R( 1 - a B_ii ), set to zero when negative; sig_i = NORM_R( x_i x_i ).
- T = NORM_R( sum over members of ( B_ll x_l - a L_l ) ), 2k terms.
- den_i = NORM_R( a2 L_i + N T ).
- The table index is 0 when sig_i is zero or den_i is negative, 255 when den_i is zero (no leakage and no noise), and
  otherwise
  ``clamp( (LOG2(sig_i) - LOG2(den_i) + 1024) >> 5, 0, 255 )``: bins of 1/8 of a unit of log2 (0.376 dB) from -12 dB.

Rate, MCS and score
-------------------

- The rate table has 256 entries. Bits [15:0] of an entry are the capacity of that SINR bin in units of 2^-8 bit/s/Hz.
  Bits [31:16] are stored and read back, and not used.
- For each member, the rate unit sums the capacities of its 32 tone groups and takes avg_i = sum >> 5.
- MCS_i is the number of thresholds k = 0 to 12 with avg_i >= MCS_THR_k, so it runs from 0 to 13.
- The group score is min(65535, sum of avg_i over the members).

Search
------

A command carries an opcode, a pool mask, a maximum group size kmax and a move budget (see the interface specification).
The budget is min(command budget, MOVE_LIMIT). A trial counts against the budget, and the move that undoes a rejected
trial does not. kmax of 0 or above 8 is taken as 8.

EVALUATE adds the stations of the pool in ascending order, the first eight at most, each as one move, and records
the final group. kmax and the budget do not apply to it.

SEARCH:

.. code-block:: text

   group = empty, cur = none, trials = 0
   for j in pool, ascending:
       if size(group) == kmax or trials == budget: stop growing
       add j; trials += 1
       if group was empty or score > cur: cur = score; record
       else: remove j
   repeat while the last pass accepted a swap and trials < budget:
       for m in members, ascending station number:
           for c in pool, ascending, not in group:
               if trials == budget: end the search
               swap m for c; trials += 1
               if score > cur: cur = score; record; start the next pass
               else: swap c for m
   return ranked entry 0

- Record inserts the group (bitmap, MCS fields, score) into the ranked list, which holds the 16 best groups of the
  command in the results macro at addresses 0 to 15, best first. A group whose score equals a listed one goes after it.
  The list is emptied when a command is accepted. Addresses 16 to 255 are not used.
- The result is ranked entry 0: bitmap [15:0], MCS of the n-th member in ascending station order in bits
  [19 + 4n : 16 + 4n] with unused fields zero, and score [63:48]. A command that records no group (an empty pool,
  or a SEARCH with a budget of 0) returns zero.
- An unknown opcode returns a zero result without a move, and sets STATUS.bad_opcode.

Schedule and move budget
------------------------

A lane works through its tone groups in turn. Its complex multiply-accumulate takes one product a cycle into the
exact accumulator, so the order of products does not change a result, and the lane may overlap the reciprocal's latency
with the next tone group's work. From the cycle in which an inverse read address is presented to the cycle in which the
updated word is presented at the write port takes at most seven cycles, so no pass reads a word sooner than one cycle
after its write and nothing is forwarded.

.. list-table::
   :header-rows: 1

   * - step, per tone group, group of eight
     - products
   * - Gram fetch, u = Bb, s
     - 7 + 49 + 7
   * - v = r u, border update with row energies
     - 7 + 36
   * - remove (w = r B_m, update)
     - 7 + 28

A swap at eight is thus about 141 products a tone group, 1,130 for eight tone groups a lane at four lanes and 2,260
for sixteen at two. Once a tone group is
updated, the lane reads its new inverse back for the row energies and sends one SINR record a member. The SINR engine
in ``srp_recip`` issues four operations a member into its multiply-accumulate pipeline (1 - a B_ii, the two terms of
T and the denominator), and x_i x_i goes to a squarer of its own. It therefore takes one member every four cycles,
with one more cycle a tone group for N T, so 33 cycles for a tone group of eight. A move at eight brings 256 records,
which is 1,056 cycles of the engine, overlapped with the lanes' work. Each lane updates a tone group about every
137 cycles. With four lanes the engine takes one tone group from each lane in 132 cycles, so neither side has much
to spare. With two lanes it needs 66 cycles of every 137, so it is idle about half the time and the lanes set the
move time: the longest move of the workload takes 2,441 cycles (bench run ``workload`` at two lanes), against 3,200.
At four lanes the same move is spent as follows.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - first tone group updated in every lane
     - 210
   * - its row energies, up to the first record taken
     - 113
   * - 256 records, 1,045 of them with the engine busy
     - 1,149
   * - last denominators and table indices
     - 31
   * - last rate lookups, MCS and score
     - 15
   * - move, as PERF reports it
     - 1,518

A lane holds the SINR records of one tone group. While they wait for the engine, the lane cannot form the next
tone group's row energies, and those reads then meet the lane's own update traffic on the inverse macro. This is
where the engine waits for records, and it costs about 70 cycles of the move at four lanes. At two lanes
consecutive tone groups of a lane lie in different inverse macros, and a probe of the workload run counted 184 and 234
row-energy read cycles held off in about 61,700.

The requirement is 1,600 cycles a move with four lanes and twice that with two. The sequencer measures every move from
``move_valid`` to the end of its score and reports the longest one on an eight-station group in PERF. The testbench
prints it as ``FIGURE move_cycles N`` and the limits hold ``move_cycles * LANES / 4`` to 1,600.

The shared reciprocal unit serves the lanes round-robin. It takes one request a cycle and answers in a fixed latency
(RECIP_LATENCY, at most 16 cycles). Reciprocals are about 8 requests a tone group a move. A probe of the workload run found the divider busy 16.7% of
the cycles at four lanes and 18.8% at two.

The SINR engine takes the records of one lane's tone group as a batch, with the lanes strictly in turn. Every lane
offers one batch for each of its tone groups, so waiting for the lane in turn cannot stall the engine, and since the
lanes run in step that lane is normally ready within a few cycles of the others. Taking the first lane ready instead
lets a lane that misses its turn by a cycle wait a whole round, with its next row energies held up behind it.

Interfaces and ordering
-----------------------

- The Gram banks are single-port, so one arbiter grants them either to the ingress or to a search. A waiting command is
  granted only when no set is open and the ingress pipeline is empty, so a search reads complete sets only. With a
  command waiting, ``gram_ready`` falls in the cycle after the last word of the open set. A Gram write in the cycle
  of a command's acceptance or in the next belongs to the open set or opens one, and the command waits for that set
  and for no later one.
- Commands are taken one at a time. ``sch_cmd_ready`` stays low from acceptance until the result is taken and every
  AXI4-Lite access that the search held has been carried out.
- Every register that a search reads (A_REG, NOISE, MCS_THR, MOVE_LIMIT) is copied to a shadow when the command is
  accepted, so a write during a search takes effect at the next command.
- Rate-table and results accesses from AXI4-Lite are held until the search ends, and carried out before the next
  command is accepted.

Clocks
------

- ``clk`` (1.0 GHz) enters at the southwest corner.
- ``clk_axi`` (500 MHz) is made in ``srp_clock_div`` by an ICG cell whose enable is a toggle register, so it has a
  rising edge at every second ``clk`` edge. It is created in the SDC as a generated clock of ``clk`` with
  ``-edges {1 2 5}`` on the gate's output. Paths between the two clocks are timed and need no synchronizer.
- ``axi_phase`` comes from a twin of the toggle register with the same D input, so it is high exactly in the core
  cycle that ends with a ``clk_axi`` rising edge.
- The toggle runs through every reset. In the first cycle after the core reset is released its D input is forced to 0,
  so the divider leaves reset in a defined phase. At that point ``clk_axi`` may have one low phase of three ``clk``
  periods, never a short pulse.
- In ``shift`` mode, ``test_mode`` holds the gate open through its test enable, so every register shifts on ``clk``.

Resets
------

- ``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are asynchronous at the pins and
  synchronized in their own domain by three flops in ``srp_reset_sync``. Every other register resets synchronously,
  so all flops can be scan flops.
- Every port ready and valid is its register ANDed with the port enable of its own domain's synchronizer, the
  second and third stages together:
  ``gram_ready`` and ``sch_res_valid`` with the core reset's, and ``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` with the AXI reset's on ``clk_axi``. ``sch_cmd_ready`` is
  ANDed with the port enables of both resets and stays low until the AXI domain's reset is released. Each of them is
  low from the second edge of its domain's clock with the reset low, one cycle before the logic behind it enters
  reset, and rises one cycle after that logic leaves reset. The third stage keeps a port closed when the first
  stage samples a reset once: the second stage is then low for one cycle only, and the logic resets one cycle
  later.
- The minimum reset length is three ``clk`` cycles for ``rst_n`` (3 ns) and two ``clk_axi`` cycles for
  ``axi_rst_n`` (4 ns). A core reset of three cycles is sampled by the first stage at least twice, also when its
  first edge resolves high, so the second stage is low by the last edge with the reset low and every port is
  closed at the first edge after the release. A core reset of two cycles may be sampled at its last edge only, and
  the second stage would then fall one edge too late to close the ports at that edge. ``axi_rst_n`` needs no third
  cycle, because an AXI4-Lite master raises a valid only at a ``clk_axi`` edge after the reset is high, and the
  AXI4-Lite ports are closed by then. One synchronous reset edge clears every pipeline.
- The AXI4-Lite side sees the core reset stretched to two ``clk`` cycles, so even a core pulse shorter than the
  minimum that the first stage samples only once lowers the AXI4-Lite readies and answers a rate-table or results
  access already accepted with SLVERR.
- A core reset alone discards the open Gram set, a command and its search, and any result not taken. The sounding
  engine must write the set again. It clears PERF, empties the ranked list (ranked count 0), and clears
  ``bist_done``, ``bist_fail`` and BIST_MAP. The AXI4-Lite readies fall with the core reset, and a rate-table or
  results access already accepted is answered with SLVERR. Registers in the AXI domain keep their values.
- An AXI reset alone returns A_REG, NOISE, MOVE_LIMIT, MCS_THR_k and STATUS.bad_opcode to their reset values, and
  drops any access in progress. PERF, BIST_MAP and the other STATUS fields keep following the core. A command is not
  accepted from the second ``clk_axi`` edge with ``axi_rst_n`` low until the AXI domain leaves reset
  (``sch_cmd_ready`` low), so no command copies registers that are being reset. A command taken before that edge
  copies the values from before the reset. A search already running finishes with the shadows that it copied.
- At power-up, ``rst_n`` must be released at least four ``clk`` cycles before ``axi_rst_n``, so that ``clk_axi`` has a
  defined phase while the AXI domain leaves reset.
- Every register starts in an unknown state at power-up, and the resets are synchronous. The readies and valids are
  therefore unknown until the second edge of their domain's clock with the reset low, and the data outputs,
  ``bist_done`` and ``bist_fail`` until the fourth. The scheduler and the AXI master are in their own power-on reset
  then and must ignore the ports, as the testbench's models do.

Memory BIST
-----------

- ``bist_mode`` hands every macro to the BIST controller. A rising edge of ``bist_start`` (registered) starts one
  March C- pass (10N) over all 18 macros in parallel, each at its own depth, with solid data backgrounds of all zeros
  and all ones. ``bist_done`` and ``bist_fail`` are sticky until the next start. A core reset clears them and
  BIST_MAP.
- The march takes 10 x 256 cycles plus the pipeline, about 2,600 cycles, against a limit of 30,000.
- Each collar adds one mux to every macro input (the two-port write mask in two 32-bit halves) and nothing in series
  on read data, which feeds its functional register and the comparator side by side. The broadcast address and control
  are registered once in each collar group.
- Each collar XOR-compacts the functional inputs in front of its muxes into observation flops, so that the logic in
  front of the macro stays scan-testable.
- In ``test_mode`` the collar holds the macro's write enables low, so that contents preloaded by a BIST pass stay known
  during scan shift and capture, and the logic behind the read data sees known values.
- BIST overwrites all 18 macros. After it, the rate table and the Gram words of every tone group must be written
  again before the next search, and the ranked results read zero or stale data.

Scan
----

ASAP7 has no scan twin of DFFHQx4 and no scan flop with an asynchronous reset, which is why every register resets
synchronously. Synthesis keeps DFFHQx4 out; an odb script swaps flops for SDFHx1 after floorplan, and 16 chains of
at most 1,000 flops are stitched in placement order after global placement. SDFHx1 has only QN, so chains invert.
The scan ports stand in the RTL (``scan_out`` tied low there) and are rewired by the flow.

Floorplan
---------

The outline is 1.6:1, wider than tall, sized at 52% utilization of cells and macros at the RTL freeze (trial-5), and
fixed since then at a core of 290.142 x 181.44 um (54,699.3 um2 of die). Data flows west to east.

- North row, flush with the core's top edge: the macros of lane 0, then the results macro. South row, flush with the
  bottom edge: the macros of lane 1, then the rate table. With four lanes each row holds two lanes. The southeast
  corner is left free for the rate unit, AXI, BIST and scan logic.
- A lane's eight macros stand as four facing pairs, Gram bank (mirrored, pins east) facing inverse macro (pins west)
  across an 18 um channel, so that its rows are 14 um long between the 2 um halos and get taps. The pairs form two
  groups one halo apart, and in each group the two inverse macros abut back to back. A lane's macros span 174.8 um,
  and the rows end at 241.8 um (north) and 237.6 um (south) of the 290.1 um core (trial-5). Macros are never rotated.
- The band between the rows holds each lane's logic next to its macros, the ingress at the west end, the reciprocal
  unit in the middle and the sequencer at the east end by the scheduler pins.
- Global placement keeps the reciprocal unit in a region in the middle of the band, along the lanes' macros, which is
  removed after global placement. Without it, the unit's divider followed the lanes' request registers to the west
  and its SINR engine followed the rate unit to the east (trial-5), with lane 1's logic between them.
- The floorplan is generated by a Python script that finds macros by name query and derives every coordinate from
  the macro sizes, the halos and the outline. It stops with an error when a row is wider than the core.

Clock tree
----------

The root is at the southwest corner. Insertion must stay within 350 ps (420 ps on ``clk_axi``) with 80 ps of skew.

- A trunk of two SLVT buffers (BUFx16f) carries ``clk`` from the pin to the middle of the band, on a double-width,
  double-spacing rule on M5 to M7. The tree starts there. The tree builder moves the driver of its root net onto its
  own root buffer, so a third trunk buffer stands at the middle during the build and is removed afterwards.
- The tree uses SLVT buffers, clusters of up to 30 registers within 40 um, and BUFx12f leaf buffers, which keeps it
  to six levels below the trunk and the clock slew at the registers under 50 ps. Its wires are estimated and routed
  on M5 to M7.
- The divider's ICG is taken off the net before the tree is built, since the tree builder would treat it as a macro
  and put a root buffer ahead of every register. Afterwards two BUFx16f carry ``clk`` from the root to the gate.
- The macros' clock pins are also taken off the net before the tree is built. Afterwards each macro gets its own
  BUFx16f, fed from the net two levels above the register leaf nearest to its clock pin. This brings each macro's
  clock close to the clock of the registers that drive its inputs (within 17 ps at the fast corner on trial-5's
  placement), but not the 30 ps ahead of them that the plan first asked for. The macros' 50 ps hold is met by hold repair on their inputs,
  with the flow's 10 ps margin on top of the 10 ps hold uncertainty at the fast corner (design review row R8).
- Insertion delay and skew are read with the SDC's 5% late derate on cells and wires, as the requirements give them.
- The tree builder does not balance the ``clk_axi`` tree behind the divider's ICG against the ``clk`` tree. The ICG is
  therefore moved to the ``clk`` tree net near it whose arrival, plus the ICG and the ``clk_axi`` tree, best matches
  the mean arrival at the ``clk`` registers. Paths between the two clocks, and the shift paths where a chain passes
  from one tree to the other, then see the skew of one tree only.
- After the tree the constraints are read again, so that the port budgets count from the mean arrival at the port
  registers, and setup and hold are repaired at both corners with a hold margin of 10 ps on top of the 10 ps hold
  uncertainty.
- With both corners loaded in one session, OpenSTA gives ``clk_axi`` the slow corner's latency up to the divider at
  the fast corner too. The divider's balance and the hold between the two clocks are therefore judged in sessions of
  one corner, slow and then fast, and the sessions with both corners leave that hold out.

Power
-----

Rails on M1 and M2, a mesh on M5 and M6, and a top mesh on M7 to M9 whose M9 straps are the supply pins.
A macro grid joins each macro's M4 supply pins to M5. Signals route on M2 to M7.

The SoC feeds the block from its own grid above it. That grid's east-west straps are taken to stand 50 um apart for each
rail, VDD and VSS alternating 25 um apart, and to join every M9 strap of their net where they cross it. The IR-drop
check uses these crossings as its sources, not the whole length of the M9 straps, which would hide the drop along
them. The static drop must stay within 2% of the supply on each rail, with each single-port SRAM at 3.5 mW and the
two-port SRAM at the 5.51 mW of its own timing view.

The current has to run up to 42 um north or south from a feed row, in layers of about 0.4 ohm a square, so the grid
is dense on the vertical layers and has many feed points:

.. list-table::
   :header-rows: 1

   * - layer
     - straps (each rail)
     - note
   * - M9, M8
     - 1.7 um wide at 5.4 um, 1.0 um apart
     - M9 straps are the supply pins, about 54 a rail, so each feed row gives 54 feed points
   * - M7
     - 0.544 um at 5.4 um
     - signals use under 2% of M7
   * - M6
     - 0.416 um at 5.4 um
     -
   * - M5
     - 0.216 um at 5.4 um, and 0.408 um at 2.7 um over each macro
     - the macro grid ends at the macro's top and bottom edges, so the row next to a macro keeps its vias to M5

With the first grid (1.6 um M8 and M9 straps at 21.6 um, M7 at 21.6 um) the drop was 13.8% on VSS in trial-5. Most
of it was in M9 between the feed rows, and the rest in rows next to a macro whose rails ran 40 um without a via
to M5, under the macro grid's halo. The project's estimate (``make ir-estimate``, analyze_power_grid with the same
feed points and the instance power of a sign-off run) gives 1.16% on VSS and 0.64% on VDD for the new grid on
trial-5's placement at the current SRAM power. The sign-off's ir check on trial-6 reads 1.40% on VSS and 0.75% on
VDD at 134.2 mW, worst at the north edge by lane 0's macros, 42 um from the nearest VSS feed row.

Size
----

The planned size was about 50,000 cells (lanes 34,000, reciprocal and rate 6,000, sequencer 3,000, BIST and collars
5,000, ingress and registers 2,000). The first synthesis of the full design at the slow corner (run trial-1 in runs/)
gives 243,000 cells with four lanes:

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - synthesized cells
     - flops
   * - lanes (four)
     - 34,000
     - 206,400
     - 15,992
   * - srp_recip and srp_rate
     - 6,000
     - 26,860
     - 3,685
   * - srp_seq
     - 3,000
     - 6,050
     - 931
   * - srp_bist and collars
     - 5,000
     - about 5,500 (inside the lanes, srp_rate and srp_seq)
     -
   * - srp_ingress, srp_regs, clocks and resets
     - 2,000
     - 3,318
     - 532

The lanes dominate. Each lane carries two complex multiply-accumulates of 25-bit operands with exact 100-bit
accumulation (the main one and the row-energy squarer) and their normalizers, about 51,600 cells and 4,000 flops.
The plan's estimate assumed 16-bit fixed-point entries, which R1 and S1 of the design review rule out. Four lanes
came to 239,501 cells (trial-4), above the size that the locked limits allow (1.5 times 100,000), with 23,586 scan
flops that 16 chains of at most 1,000 cannot hold. The block is therefore built with two lanes, which the move budget
allows (2,441 cycles against 3,200). Trial-5 synthesized 142,182 cells with two lanes (128,360 without buffers and
ties, as signoff counts them) and swapped 14,940 flops for scan flops, so the 16 chains hold 933 or 934 flops each.
The ways to bring the size down further are a narrower energy path (the row energies need far less precision than the
inverse), sharing one normalizer between the multiply-accumulate and the energy path, and one reciprocal request
every two cycles.

Units and internal interfaces
-----------------------------

One module a file, in rtl/. Every register resets synchronously on the active-high ``rst`` of its domain (the third
synchronizer stage). Valid/ready pairs transfer in a cycle with both high. Buses below are packed vectors.

.. list-table:: Instances of srp_top
   :header-rows: 1

   * - instance
     - module
     - clock
   * - ``u_core_rst``, ``u_axi_rst``
     - ``srp_reset_sync``
     - clk, clk_axi
   * - ``u_clock_div``
     - ``srp_clock_div`` (with ``srp_clock_gate``)
     - clk
   * - ``u_ingress``
     - ``srp_ingress``
     - clk
   * - ``gen_lane[l].u_lane``
     - ``srp_lane``
     - clk
   * - ``u_recip``
     - ``srp_recip``
     - clk
   * - ``u_rate``
     - ``srp_rate``
     - clk
   * - ``u_seq``
     - ``srp_seq``
     - clk
   * - ``u_regs``
     - ``srp_regs``
     - clk_axi
   * - ``u_bist``
     - ``srp_bist``
     - clk

Macros
~~~~~~

Each macro sits in a collar (``srp_collar_sp`` or ``srp_collar_tp``, instance ``u_collar``), which holds the wrapper
(``srp_sram_sp`` or ``srp_sram_tp``, instance ``u_sram``), which holds the macro (instance ``u_macro``).

.. list-table::
   :header-rows: 1

   * - macro instance path
     - macro
     - BIST_MAP bit
   * - ``gen_lane[l].u_lane.gen_gram[b].u_collar.u_sram.gen_macro.u_macro``
     - fakeram_256x64
     - l * (8 / LANES) + b
   * - ``gen_lane[l].u_lane.gen_inv[b].u_collar.u_sram.u_macro``
     - fakeregfile_128x64
     - 8 + l * (8 / LANES) + b
   * - ``u_rate.u_collar.u_sram.gen_macro.u_macro``
     - fakeram7_256x32
     - 16
   * - ``u_seq.u_collar.u_sram.gen_macro.u_macro``
     - fakeram_256x64
     - 17

A read presented at a clock edge gives its data after that edge, and the data holds until the next read.
Single-port macros: ``ce_in`` with ``we_in`` writes ``wd_in`` at ``addr_in``, ``ce_in`` alone reads.
The two-port macro reads on ``ren_in`` and writes on ``wen_in`` through ``wmask_in``; both clocks are ``clk``.

.. list-table:: Collar ports (srp_collar_sp; srp_collar_tp has rd_en, rd_addr, wr_en, wr_addr, wdata, wmask_lo, wmask_hi)
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``, ``rst``
     - in
     -
   * - ``ce``, ``we``, ``addr``, ``wdata``
     - in
     - functional access
   * - ``rdata``
     - out
     - macro read data, straight from the macro
   * - ``bist_mode``
     - in
     - selects the BIST inputs
   * - ``bist_ce``, ``bist_we``, ``bist_addr[7:0]``, ``bist_data``, ``bist_cmp``, ``bist_clear``
     - in
     - registered BIST bus of the macro group; ``bist_data`` is the solid background bit; ``bist_cmp`` marks a read
       whose data is compared in the next cycle; an address at or above the macro's depth is ignored
   * - ``bist_fail``
     - out
     - sticky compare failure, cleared by ``bist_clear``

The BIST bus leaves ``srp_bist`` registered, and each lane, ``srp_rate`` and ``srp_seq`` register it once more
before their collars.

Gram write bus (srp_ingress to every lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gram_wr_valid``, ``gram_wr_bank[2:0]`` (0 to 7), ``gram_wr_addr[7:0]``, ``gram_wr_data[63:0]``, one write a cycle,
no back-pressure. A lane takes the writes to its own banks. The ingress exports ``ingress_idle`` (no set open, nothing
in its pipeline) and takes ``cmd_waiting`` and ``search_active`` from the sequencer.

Move bus (srp_seq to every lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``move_valid``
     - one-cycle pulse, issued only when every lane has ``move_done`` high
   * - ``move_op[1:0]``
     - 1 add, 2 remove, 3 swap (remove, then add)
   * - ``move_add_station[3:0]``, ``move_add_slot[2:0]``
     - station and slot of the add
   * - ``move_remove_slot[2:0]``
     - slot of the remove
   * - ``move_members[7:0]``
     - member slots before the move
   * - ``move_slot_station[31:0]``
     - station of each member slot before the move, 4 bits a slot
   * - ``cfg_a[31:0]``
     - the command's regularization a (RF), stable during a command
   * - ``move_done`` (per lane)
     - high when the lane is idle and every SINR record of its last move has been accepted; low from the cycle after
       ``move_valid``

Reciprocal and SINR (lanes to srp_recip to srp_rate)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal (per lane)
     - description
   * - ``recip_req_valid``, ``recip_req_ready``, ``recip_req_value[31:0]``
     - RECIP request (RF)
   * - ``recip_rsp_valid``, ``recip_rsp_value[31:0]``
     - the answers, in request order, with no back-pressure
   * - ``sinr_valid``, ``sinr_ready``, ``sinr_slot[2:0]``, ``sinr_diag[31:0]``, ``sinr_energy[31:0]``, ``sinr_last``
     - one member's B_ii and L_i for one tone group; ``sinr_last`` marks the last member of the tone group

``srp_recip`` takes ``cfg_a`` and ``cfg_noise`` and a one-cycle ``cfg_load`` at command acceptance (it forms a2
then), grants SINR batches a tone group at a time in lane order, and sends ``idx_valid``, ``idx_slot[2:0]``,
``idx_value[7:0]`` to ``srp_rate``, one a cycle with no back-pressure. ``recip_idle`` is high when nothing is in
flight.

``srp_rate`` clears its sums on ``move_clear`` (a pulse with ``move_valid``), and on ``eval_start`` (issued when every
lane is done and ``recip_idle`` is high) computes the MCS and score of ``move_members`` (the members after the move),
answering with ``eval_done``, ``eval_mcs[31:0]`` (4 bits a slot) and ``eval_score[15:0]``.
It takes ``cfg_thr[207:0]`` (13 thresholds of 16 bits, threshold k at [16k + 15 : 16k]).

AXI access to the core memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``srp_regs`` reaches the rate table (in ``srp_rate``) and the results macro (in ``srp_seq``) through a four-phase
handshake between the two synchronous clocks: ``req`` (level, ``clk_axi``), ``we``, ``addr``, ``wdata``, held until
``ack`` (level, ``clk``) is seen with ``rdata``; ``req`` then falls, and ``ack`` falls after it. The core side
carries out a request only while no search runs. After a result is taken, the sequencer keeps ``sch_cmd_ready`` low
until the requests that the search held have been carried out on the core side (a rate-table write written, a results
read's data captured). A request that arrives after the search ended does not hold the next command. ``core_reset``
(the core domain's port enable, stretched by one ``clk`` cycle so that a ``clk_axi`` edge always samples it) lowers
the AXI readies and answers an access that is waiting with SLVERR.
