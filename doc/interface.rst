ASPIRING-SRP interface specification
====================================

The block has four interfaces: the Gram ingress on the west edge, the scheduler command and result ports on the east
edge, AXI4-Lite with the scan and BIST pins on the south edge, and ``clk`` with ``rst_n`` at the southwest corner.
The algorithm and number formats are in the specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``gram_valid``
     - in
     - 1
     - clk
     - Gram write valid
   * - ``gram_ready``
     - out
     - 1
     - clk
     - Gram write ready
   * - ``gram_data``
     - in
     - 64
     - clk
     - one Gram word (two cross-correlations or four norms)
   * - ``gram_index``
     - in
     - 16
     - clk
     - tone group [10:6], word [5:0], last word of a set [15]; [14:11] must be zero
   * - ``sch_cmd_valid``
     - in
     - 1
     - clk
     - command valid
   * - ``sch_cmd_ready``
     - out
     - 1
     - clk
     - command ready
   * - ``sch_cmd_data``
     - in
     - 32
     - clk
     - command word
   * - ``sch_res_valid``
     - out
     - 1
     - clk
     - result valid
   * - ``sch_res_ready``
     - in
     - 1
     - clk
     - result ready
   * - ``sch_res_data``
     - out
     - 64
     - clk
     - result word
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in, out, in
     -
     - clk_axi
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - clk_axi
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - clk_axi
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in, out, in
     -
     - clk_axi
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - clk_axi
     - read data
   * - ``axi_phase``
     - out
     - 1
     - clk
     - high in the core cycle that ends with a ``clk_axi`` rising edge
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode; opens the divider's clock gate
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk
     - scan chain outputs
   * - ``bist_mode``
     - in
     - 1
     - static
     - hands every macro to the BIST controller
   * - ``bist_start``
     - in
     - 1
     - clk
     - a rising edge starts the march
   * - ``bist_done``
     - out
     - 1
     - clk
     - march finished, sticky until the next start
   * - ``bist_fail``
     - out
     - 1
     - clk
     - a compare failed, sticky until the next start

Every functional input is registered at the port, and every output comes from a register. The readies and valids
(``gram_ready``, ``sch_cmd_ready``, ``sch_res_valid`` and the AXI4-Lite readies and valids) then pass one AND gate
with the port enable of their domain's reset synchronizer (its second and third stages, both registers), so no path
runs from an input to an output.
``clk_axi`` is internal: an AXI4-Lite master on the SoC side runs on ``clk`` and uses ``axi_phase`` to drive and sample
the ``s_axi_*`` signals only in the core cycle that ends with a ``clk_axi`` rising edge.

Electrical environment
~~~~~~~~~~~~~~~~~~~~~~

Every input is driven by a BUFx2 of the base Vt (BUFx2_ASAP7_75t_R) and every output drives 5 fF.
Port budgets count from the mean clock arrival at the port registers: ingress 450 ps in and out,
scheduler 400 ps in and 500 ps out, AXI4-Lite 800 ps in and out.

Gram ingress
------------

- A transfer happens in a cycle with ``gram_valid`` and ``gram_ready`` both high. ``gram_valid`` and the payload must
  be held until the transfer.
- A set is a run of writes that ends with a write whose ``gram_index[15]`` is set. A set may hold words of any tone
  groups. Its words may come in any order, and a word may be written more than once; the last value counts.
- ``gram_ready`` is low during a search, in BIST mode, from the second ``clk`` edge with ``rst_n`` low until one cycle
  after the core leaves reset, and, with a command waiting, from the cycle after the last word of the open set.
- Writes to a tone group land before any later search reads it. A Gram word written during a search is never seen by
  that search.

Scheduler command and result
----------------------------

Command word ``sch_cmd_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [15:0]
     - pool
     - candidate stations, bit j for station j
   * - [19:16]
     - kmax
     - largest group, 1 to 8 (0 or above 8 is taken as 8)
   * - [27:20]
     - budget
     - trial moves, 0 to 255, capped by MOVE_LIMIT
   * - [31:28]
     - opcode
     - 1 SEARCH, 2 EVALUATE, others are rejected

Result word ``sch_res_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - bitmap of the best group
   * - [47:16]
     - MCS of the n-th member in ascending station order at [19 + 4n : 16 + 4n], zero where unused
   * - [63:48]
     - score

- ``sch_cmd_ready`` is high when no command is held, the core is out of reset and the AXI domain is out of reset.
  It falls in the cycle after a transfer. After a result is taken, it stays low until every rate-table and results
  access that the search held has been carried out on the core side (a rate-table write written, a results read's
  data captured), and the next command is accepted only then. A held access is therefore never overtaken by the
  next command's search or by its acceptance emptying the ranked list. An access accepted after the search ended
  does not hold the next command.
- One result follows each accepted command. ``sch_res_valid`` stays high and the word stays stable until
  ``sch_res_ready`` is seen; the next command is taken after that.
- A command that arrives during a search or while a Gram set is open waits with ``sch_cmd_ready`` low or, if accepted
  while a set is open, is granted after the set's last word.

AXI4-Lite
---------

AXI4-Lite slave on ``clk_axi``, 16-bit byte addresses, 32-bit data, no PROT. Write address and data are accepted
independently; a write is carried out when both are held, and answered with one B beat. Reads are answered with one
R beat. One access of each kind is outstanding at a time. OKAY is 0, SLVERR is 2. Address bits [1:0] are ignored.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ID
     - RO
     - 0x5352501 and LANES
     - block identifier: [31:8] 0x535250, [7:4] version 1, [3:0] LANES (0x53525012 as built)
   * - 0x0008
     - PERF
     - RO
     - 0
     - [15:0] cycles of the longest move of the last command whose group had eight members before or after it,
       from ``move_valid`` to the end of its score, 0 if the last command made no such move; [31:16] number of moves
       of the last command, undos included
   * - 0x0004
     - STATUS
     - RO; a write of 1 to [3] clears bad_opcode, and a write to STATUS is answered OKAY
     - 0
     - [0] busy (a command is held), [1] bist_done, [2] bist_fail, [3] bad_opcode (sticky, cleared by a write of 1),
       [12:8] ranked count
   * - 0x0010
     - A_REG
     - RW
     - 0x400000EA
     - regularization a as RF (reset value 1.0)
   * - 0x0014
     - NOISE
     - RW
     - 0x400000E2
     - noise over transmit power N as RF (reset value 2^-8)
   * - 0x0018
     - MOVE_LIMIT
     - RW
     - 0x000000FF
     - [7:0] cap on the command's budget
   * - 0x0020 + 4k, k = 0 to 12
     - MCS_THR_k
     - RW
     - 0
     - [15:0] capacity threshold of MCS k + 1, in units of 2^-8 bit/s/Hz
   * - 0x0060
     - BIST_MAP
     - RO
     - 0
     - [17:0] failing macros of the last march: bits 0 to 7 Gram banks, 8 to 15 inverse macros, 16 rate table, 17 results
   * - 0x1000 + 4i, i = 0 to 255
     - RATE_TABLE_i
     - RW
     - none
     - rate-table entry i; a write needs WSTRB = 0xF
   * - 0x2000 + 8r (+4), r = 0 to 15
     - RESULT_r
     - RO
     - none
     - ranked entry r, bits [31:0] at +0 and [63:32] at +4; entries at or above the ranked count read zero

Register writes honor WSTRB byte by byte. Bits outside a register's fields read as zero and ignore writes. An address
outside the map, a write to a read-only register, or a rate-table write with WSTRB other than 0xF is answered with
SLVERR at once, also during a search, and changes nothing.

An RF register holds the mantissa in [31:8] and the exponent in [7:0]. Software writes normalized values and a > 0.

Ordering
--------

Where requests can meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - Gram set open when a command arrives
     - the command waits until the set's last word, then is granted; no search reads a partial set
   * - command and Gram write in the same cycle or the next
     - the write belongs to the open set or opens one; the command waits for that set and for no later one
   * - command in the cycle after the last word of a set
     - the set completes; the command is granted once the ingress pipeline is empty
   * - Gram write during a search
     - ``gram_ready`` is low, so it waits until the result is taken
   * - configuration write during a search
     - the search keeps the shadows copied at acceptance; the write takes effect at the next command; a write
       reaches the shadows of a command accepted after its B beat is offered, and a command accepted earlier copies
       the old value
   * - rate-table access during a search
     - address and data are taken, and the access waits for the core with no response until the search ends; it is
       then carried out before the next command is accepted
   * - results access during a search
     - held until the search ends, then carried out before the next command is accepted
   * - results read and the acceptance of a command
     - the read returns the entry from before the list is emptied, or zero; if it reaches the core after the next
       search has started, it is held and returns that search's entry; the order is free
   * - rate-table write and read of the same entry
     - carried out in the order of their AXI handshakes; a write and a read in the same ``clk_axi`` cycle: the write
       first
   * - AXI access during a core reset
     - not accepted, also with a reset at the minimum length; a rate-table or results access already accepted is
       answered with SLVERR; a rate-table write answered SLVERR because of a core reset, or dropped by an AXI reset,
       may or may not have been carried out
   * - command during an AXI reset
     - not accepted from the second ``clk_axi`` edge with ``axi_rst_n`` low until the AXI domain leaves reset
       (``sch_cmd_ready`` low); a command taken before that edge copies the values from before the reset
   * - BIST mode during a search
     - not allowed; ``bist_mode`` must change only while idle
   * - command, rate-table or results access in BIST mode
     - answered; the result and the read data are undefined, and a rate-table write may be lost
