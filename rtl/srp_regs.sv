// AXI4-Lite register block with access to the rate table and the ranked results.
module srp_regs #(
  parameter int LANES = 4
) (
  input  logic         clk_axi,
  input  logic         rst,
  input  logic         port_enable,
  input  logic         core_enable,
  input  logic         clk,
  input  logic         core_rst,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic [31:0]  reg_a,
  output logic [31:0]  reg_noise,
  output logic [7:0]   reg_move_limit,
  output logic [207:0] reg_thr,
  input  logic         busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [17:0]  bist_map,
  input  logic [4:0]   ranked_count,
  input  logic         bad_opcode,
  input  logic [15:0]  perf_longest,
  input  logic [15:0]  perf_moves,
  output logic         tbl_req,
  output logic         tbl_we,
  output logic [7:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic         tbl_ack,
  input  logic [31:0]  tbl_rdata,
  output logic         res_req,
  output logic [4:0]   res_addr,
  input  logic         res_ack,
  input  logic [31:0]  res_rdata,
  output logic         core_write_waiting,
  output logic         core_read_waiting
);

  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;
  localparam logic [31:0] ID_VALUE = {24'h535250, 4'h1, 4'(LANES)};

  // Word numbers, byte address divided by four
  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_STATUS = 14'h0001;
  localparam logic [13:0] WORD_PERF = 14'h0002;
  localparam logic [13:0] WORD_A = 14'h0004;
  localparam logic [13:0] WORD_NOISE = 14'h0005;
  localparam logic [13:0] WORD_MOVE_LIMIT = 14'h0006;
  localparam logic [13:0] WORD_THR_FIRST = 14'h0008;
  localparam logic [13:0] WORD_THR_LAST = 14'h0014;
  localparam logic [13:0] WORD_BIST_MAP = 14'h0018;

  function automatic logic [31:0] byte_merge(logic [31:0] previous, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : previous[8*b +: 8];
    return merged;
  endfunction

  // CORE RESET
  // A core reset that the first stage samples once lowers the core's second stage for one clk cycle, which a clk_axi
  // edge can miss. A clk register stretches it to two cycles, which always span one clk_axi edge.
  logic core_enable_last;
  logic core_ready;

  always_ff @(posedge clk) begin
    core_enable_last <= core_enable;
  end

  assign core_ready = core_enable & core_enable_last;

  // HANDSHAKES
  logic aw_handshake;
  logic w_handshake;
  logic b_handshake;
  logic ar_handshake;

  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake = s_axi_wvalid & s_axi_wready;
  assign b_handshake = s_axi_bvalid & s_axi_bready;
  assign ar_handshake = s_axi_arvalid & s_axi_arready;

  // HELD REQUESTS
  logic        aw_held;
  logic [15:0] write_addr;
  logic        w_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_started;
  logic        ar_held;
  logic [15:0] read_addr;
  logic        read_started;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;

  assign aw_held_next = (aw_held & ~b_handshake) | aw_handshake;
  assign w_held_next = (w_held & ~b_handshake) | w_handshake;
  assign ar_held_next = (ar_held & ~(s_axi_rvalid & s_axi_rready)) | ar_handshake;

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      aw_held <= 1'b0;
      write_addr <= '0;
      w_held <= 1'b0;
      write_data <= '0;
      write_strobe <= '0;
      ar_held <= 1'b0;
      read_addr <= '0;
    end
    else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      if (aw_handshake)
        write_addr <= s_axi_awaddr;
      if (w_handshake) begin
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
      if (ar_handshake)
        read_addr <= s_axi_araddr;
    end
  end

  // READIES
  // Both resets close the ports one cycle before their logic resets, and the core reset closes them because an
  // accepted table or results access could not be carried out.
  logic awready;
  logic wready;
  logic arready;

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
    end
    else begin
      awready <= port_enable & core_ready & ~aw_held_next;
      wready <= port_enable & core_ready & ~w_held_next;
      arready <= port_enable & core_ready & ~ar_held_next;
    end
  end

  // The second reset stage closes every ready and valid at once, since their registers would fall only with the third.
  assign s_axi_awready = awready & port_enable;
  assign s_axi_wready = wready & port_enable;
  assign s_axi_arready = arready & port_enable;

  // ADDRESS DECODE
  logic [13:0] write_word;
  logic [13:0] read_word;
  logic        write_table;
  logic        write_core;
  logic        read_table;
  logic        read_result;
  logic        read_core;
  logic        write_thr;
  logic        read_thr;
  logic [3:0]  write_thr_index;
  logic [3:0]  read_thr_index;

  assign write_word = write_addr[15:2];
  assign read_word = read_addr[15:2];
  assign write_table = write_addr[15:10] == 6'b000100;
  assign write_core = write_table & (write_strobe == 4'hF);
  assign read_table = read_addr[15:10] == 6'b000100;
  assign read_result = read_addr[15:7] == 9'b001000000;
  assign read_core = read_table | read_result;
  assign write_thr = (write_word >= WORD_THR_FIRST) & (write_word <= WORD_THR_LAST);
  assign read_thr = (read_word >= WORD_THR_FIRST) & (read_word <= WORD_THR_LAST);
  assign write_thr_index = 4'(write_word - WORD_THR_FIRST);
  assign read_thr_index = 4'(read_word - WORD_THR_FIRST);

  // ACCESS ORDER
  // A table write and read meet in the order of their handshakes, and a write that becomes complete in the cycle
  // of a read handshake goes first. read_ahead marks a pending read that is older than the pending write.
  logic write_pending;
  logic read_pending;
  logic write_arrives;
  logic read_ahead;

  assign write_pending = aw_held & w_held & ~write_started;
  assign read_pending = ar_held & ~read_started;
  assign write_arrives = aw_held_next & w_held_next & ~(aw_held & w_held);

  always_ff @(posedge clk_axi) begin
    if (rst)
      read_ahead <= 1'b0;
    else if (write_arrives)
      read_ahead <= read_pending;
    else if (ar_handshake)
      read_ahead <= 1'b0;
  end

  // CORE PORT
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_RELEASE
  } core_state_t;

  core_state_t core_state;
  logic        core_for_read;
  logic        core_for_table;
  logic        core_ack;
  logic        acks_low;
  logic        pick_write;
  logic        pick_read;
  logic        core_write_start;
  logic        core_read_start;
  logic        core_write_done;
  logic        core_read_done;
  logic [1:0]  core_resp;

  assign core_ack = core_for_table ? tbl_ack : res_ack;
  assign acks_low = ~tbl_ack & ~res_ack;
  assign pick_write = write_pending & write_core & ~(read_pending & read_core & read_ahead);
  assign pick_read = read_pending & read_core & ~pick_write;

  // A request starts only after both acknowledges have fallen, which an AXI reset in mid-handshake may leave high.
  assign core_write_start = (core_state == CORE_IDLE) & pick_write & core_ready & acks_low;
  assign core_read_start = (core_state == CORE_IDLE) & pick_read & core_ready & acks_low;

  assign core_write_done = (core_state == CORE_WAIT) & ~core_for_read & (core_ack | ~core_ready);
  assign core_read_done = (core_state == CORE_WAIT) & core_for_read & (core_ack | ~core_ready);
  assign core_resp = core_ready ? OKAY : SLVERR;

  // Accepted accesses not yet carried out on the core side
  assign core_write_waiting = (write_pending & write_core) | ((core_state == CORE_WAIT) & ~core_for_read);
  assign core_read_waiting = (read_pending & read_core) | ((core_state == CORE_WAIT) & core_for_read);

  // The held AXI address and data stay stable until the response handshake, which comes after the acknowledge, so
  // they drive the core port directly.
  assign tbl_we = ~core_for_read;
  assign tbl_addr = core_for_read ? read_addr[9:2] : write_addr[9:2];
  assign tbl_wdata = write_data;
  assign res_addr = read_addr[6:2];

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      core_for_read <= 1'b0;
      core_for_table <= 1'b0;
      tbl_req <= 1'b0;
      res_req <= 1'b0;
    end
    else begin
      case (core_state)
        CORE_IDLE: begin
          if (core_write_start) begin
            core_state <= CORE_WAIT;
            core_for_read <= 1'b0;
            core_for_table <= 1'b1;
            tbl_req <= 1'b1;
          end
          else if (core_read_start) begin
            core_state <= CORE_WAIT;
            core_for_read <= 1'b1;
            core_for_table <= read_table;
            tbl_req <= read_table;
            res_req <= read_result;
          end
        end
        CORE_WAIT: begin
          if (core_ack | ~core_ready) begin
            core_state <= CORE_RELEASE;
            tbl_req <= 1'b0;
            res_req <= 1'b0;
          end
        end
        CORE_RELEASE: begin
          if (acks_low)
            core_state <= CORE_IDLE;
        end
        default: core_state <= CORE_IDLE;
      endcase
    end
  end

  // BAD OPCODE CAPTURE
  // The sequencer's flag is one clk cycle long, which a clk_axi edge can miss. A clk register stretches it to two
  // cycles, which always span one clk_axi edge.
  logic bad_opcode_last;
  logic bad_opcode_seen;

  always_ff @(posedge clk) begin
    if (core_rst)
      bad_opcode_last <= 1'b0;
    else
      bad_opcode_last <= bad_opcode;
  end

  assign bad_opcode_seen = bad_opcode | bad_opcode_last;

  // LOCAL WRITES
  logic        write_local;
  logic        write_local_ok;
  logic        status_clear;
  logic        bad_opcode_sticky;
  logic [15:0] thr [13];

  assign write_local = write_pending & ~write_core;
  assign write_local_ok = (write_word == WORD_STATUS) | (write_word == WORD_A) | (write_word == WORD_NOISE)
                          | (write_word == WORD_MOVE_LIMIT) | write_thr;
  assign status_clear = write_local & (write_word == WORD_STATUS) & write_strobe[0] & write_data[3];

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      reg_a <= 32'h400000EA;
      reg_noise <= 32'h400000E2;
      reg_move_limit <= 8'hFF;
      for (int k = 0; k < 13; k++)
        thr[k] <= '0;
    end
    else if (write_local) begin
      if (write_word == WORD_A)
        reg_a <= byte_merge(reg_a, write_data, write_strobe);
      if (write_word == WORD_NOISE)
        reg_noise <= byte_merge(reg_noise, write_data, write_strobe);
      if ((write_word == WORD_MOVE_LIMIT) & write_strobe[0])
        reg_move_limit <= write_data[7:0];
      if (write_thr)
        thr[write_thr_index] <= 16'(byte_merge({16'd0, thr[write_thr_index]}, write_data, write_strobe));
    end
  end

  always_ff @(posedge clk_axi) begin
    if (rst)
      bad_opcode_sticky <= 1'b0;
    else if (bad_opcode_seen)
      bad_opcode_sticky <= 1'b1;
    else if (status_clear)
      bad_opcode_sticky <= 1'b0;
  end

  always_comb begin
    for (int k = 0; k < 13; k++)
      reg_thr[16*k +: 16] = thr[k];
  end

  // WRITE RESPONSE
  logic bvalid;

  assign s_axi_bvalid = bvalid & port_enable;

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      write_started <= 1'b0;
      bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end
    else begin
      if (b_handshake)
        write_started <= 1'b0;
      else if (write_local | core_write_start | (write_pending & write_core & ~core_ready))
        write_started <= 1'b1;

      if (write_local) begin
        bvalid <= port_enable;
        s_axi_bresp <= write_local_ok ? OKAY : SLVERR;
      end
      else if (write_pending & write_core & ~core_ready) begin
        bvalid <= port_enable;
        s_axi_bresp <= SLVERR;
      end
      else if (core_write_done) begin
        bvalid <= port_enable;
        s_axi_bresp <= core_resp;
      end
      else if (b_handshake | ~port_enable)
        bvalid <= 1'b0;
    end
  end

  // LOCAL READS
  // A local read waits one cycle behind a local write that is as old or older, so it returns the written value.
  logic        read_local;
  logic        read_local_ok;
  logic [31:0] local_rdata;

  assign read_local = read_pending & ~read_core & ~(write_local & ~read_ahead);

  always_comb begin
    read_local_ok = 1'b1;
    local_rdata = '0;
    if (read_thr)
      local_rdata = {16'd0, thr[read_thr_index]};
    else begin
      case (read_word)
        WORD_ID: local_rdata = ID_VALUE;
        WORD_STATUS: local_rdata = {19'd0, ranked_count, 4'd0, bad_opcode_sticky, bist_fail, bist_done, busy};
        WORD_PERF: local_rdata = {perf_moves, perf_longest};
        WORD_A: local_rdata = reg_a;
        WORD_NOISE: local_rdata = reg_noise;
        WORD_MOVE_LIMIT: local_rdata = {24'd0, reg_move_limit};
        WORD_BIST_MAP: local_rdata = {14'd0, bist_map};
        default: read_local_ok = 1'b0;
      endcase
    end
  end

  // READ RESPONSE
  logic rvalid;

  assign s_axi_rvalid = rvalid & port_enable;

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      read_started <= 1'b0;
      rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end
    else begin
      if (s_axi_rvalid & s_axi_rready)
        read_started <= 1'b0;
      else if (read_local | core_read_start | (read_pending & read_core & ~core_ready))
        read_started <= 1'b1;

      if (read_local) begin
        rvalid <= port_enable;
        s_axi_rresp <= read_local_ok ? OKAY : SLVERR;
        s_axi_rdata <= local_rdata;
      end
      else if (read_pending & read_core & ~core_ready) begin
        rvalid <= port_enable;
        s_axi_rresp <= SLVERR;
        s_axi_rdata <= '0;
      end
      else if (core_read_done) begin
        rvalid <= port_enable;
        s_axi_rresp <= core_resp;
        s_axi_rdata <= ~core_ready ? 32'd0 : core_for_table ? tbl_rdata : res_rdata;
      end
      else if ((s_axi_rvalid & s_axi_rready) | ~port_enable)
        rvalid <= 1'b0;
    end
  end

endmodule
