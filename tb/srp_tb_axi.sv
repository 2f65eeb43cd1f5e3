module srp_tb_axi (
  input  logic        clk,
  input  logic        smp,
  input  longint      cycle,
  input  logic        axi_phase,
  input  logic        axi_stage2,      // reference second synchronizer stage of axi_rst_n
  input  logic        axi_resetting,   // any reference stage of axi_rst_n is high
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [15:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [15:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);
  import srp_tb_pkg::*;

  // SETTINGS
  int          max_delay = 0;          // clk_axi cycles before a valid rises
  int          bready_percent = 100;
  bit          in_power_up = 1'b1;    // the master's own power-on reset, until axi_rst_n first rises
  int          rready_percent = 100;
  int          rready_stall = 0;       // clk_axi cycles that rready stays low once rvalid is seen
  longint      timeout_cycles = 400_000;
  int          errors = 0;

  // WRITE SLOT
  bit          wr_lock = 1'b0;
  bit          wr_busy = 1'b0;
  bit          wr_done = 1'b0;
  bit          wr_dropped = 1'b0;
  bit          wr_aw_done = 1'b0;
  bit          wr_w_done = 1'b0;
  int          wr_aw_delay = 0;
  int          wr_w_delay = 0;
  logic [15:0] wr_addr = 16'h0;
  logic [31:0] wr_data = 32'h0;
  logic [3:0]  wr_strb = 4'h0;
  logic [1:0]  wr_resp = 2'h0;
  longint      wr_aw_edge = 0;
  longint      wr_w_edge = 0;
  longint      wr_b_edge = 0;

  // READ SLOT
  bit          rd_lock = 1'b0;
  bit          rd_busy = 1'b0;
  bit          rd_done = 1'b0;
  bit          rd_dropped = 1'b0;
  bit          rd_ar_done = 1'b0;
  int          rd_ar_delay = 0;
  int          rd_stall = 0;
  logic [15:0] rd_addr = 16'h0;
  logic [31:0] rd_data = 32'h0;
  logic [1:0]  rd_resp = 2'h0;
  longint      rd_ar_edge = 0;
  longint      rd_r_edge = 0;

  // PORT WATCH
  longint      watch_from = 0;
  bit          watch_hit = 1'b0;
  longint      watch_edge = 0;
  longint      aw_count = 0;
  longint      w_count = 0;
  longint      b_count = 0;
  longint      ar_count = 0;
  longint      r_count = 0;

  bit          edge_seen = 1'b0;
  bit          b_waiting = 1'b0;
  bit          r_waiting = 1'b0;
  logic [1:0]  b_held_resp = 2'h0;
  logic [33:0] r_held = 34'h0;
  logic [31:0] rng = 32'h3c6ef372;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 16'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'h0;
    s_axi_rready = 1'b0;
  end

  function automatic int roll(input int range);
    rng = next_random(rng);
    return int'(rng % 32'(range));
  endfunction

  function automatic void error(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: AXI master: %s", cycle, message);
  endfunction

  // SAMPLE AT THE CLK_AXI EDGE
  // axi_phase high in this cycle marks the coming clk edge as a clk_axi edge,
  // which is the only edge at which the slave samples its inputs.
  always @(posedge smp) begin
    if (axi_phase) begin
      edge_seen = 1'b1;

      // response rules of the slave
      if (b_waiting && !axi_resetting && (!s_axi_bvalid || s_axi_bresp != b_held_resp))
        error("write response changed or fell before bready");
      if (r_waiting && !axi_resetting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_held))
        error("read response changed or fell before rready");
      b_waiting = s_axi_bvalid && !s_axi_bready && !in_power_up;
      b_held_resp = s_axi_bresp;
      r_waiting = s_axi_rvalid && !s_axi_rready && !in_power_up;
      r_held = {s_axi_rresp, s_axi_rdata};

      // handshakes at the coming edge
      if (s_axi_awvalid && s_axi_awready) begin
        aw_count++;
        wr_aw_done = 1'b1;
        wr_aw_edge = cycle + 1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_count++;
        wr_w_done = 1'b1;
        wr_w_edge = cycle + 1;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_count++;
        rd_ar_done = 1'b1;
        rd_ar_edge = cycle + 1;
      end
      if (!watch_hit && cycle + 1 >= watch_from && ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))) begin
        watch_hit = 1'b1;
        watch_edge = cycle + 1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        b_count++;
        if (!(wr_busy && wr_aw_done && wr_w_done)) begin
          error("write response with no write outstanding");
        end else begin
          wr_resp = s_axi_bresp;
          wr_b_edge = cycle + 1;
          wr_busy = 1'b0;
          wr_done = 1'b1;
        end
      end
      if (s_axi_rvalid && s_axi_rready) begin
        r_count++;
        if (!(rd_busy && rd_ar_done)) begin
          error("read response with no read outstanding");
        end else begin
          rd_resp = s_axi_rresp;
          rd_data = s_axi_rdata;
          rd_r_edge = cycle + 1;
          rd_busy = 1'b0;
          rd_done = 1'b1;
        end
      end

      // AXI reset drops every access that has started
      if (axi_stage2) begin
        if (wr_busy && (wr_aw_done || wr_w_done)) begin
          wr_busy = 1'b0;
          wr_done = 1'b1;
          wr_dropped = 1'b1;
        end
        if (rd_busy && rd_ar_done) begin
          rd_busy = 1'b0;
          rd_done = 1'b1;
          rd_dropped = 1'b1;
        end
      end
    end
  end

  // DRIVE AFTER THE CLK_AXI EDGE
  always @(negedge clk) begin
    if (edge_seen) begin
      edge_seen = 1'b0;

      // write address and data, each after its own delay
      if (wr_busy && !wr_aw_done) begin
        if (!s_axi_awvalid && wr_aw_delay > 0) begin
          wr_aw_delay--;
        end else begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = wr_addr;
        end
      end else begin
        s_axi_awvalid = 1'b0;
      end
      if (wr_busy && !wr_w_done) begin
        if (!s_axi_wvalid && wr_w_delay > 0) begin
          wr_w_delay--;
        end else begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = wr_data;
          s_axi_wstrb = wr_strb;
        end
      end else begin
        s_axi_wvalid = 1'b0;
      end
      s_axi_bready = (roll(100) < bready_percent) && !in_power_up;

      // read address
      if (rd_busy && !rd_ar_done) begin
        if (!s_axi_arvalid && rd_ar_delay > 0) begin
          rd_ar_delay--;
        end else begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = rd_addr;
        end
      end else begin
        s_axi_arvalid = 1'b0;
      end
      if (s_axi_rvalid && rd_stall > 0) begin
        rd_stall--;
        s_axi_rready = 1'b0;
      end else begin
        s_axi_rready = (roll(100) < rready_percent) && !in_power_up;
      end
    end
  end

  // WRITE ACCESS
  task automatic write_start(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    while (wr_lock)
      @(posedge clk);
    wr_lock = 1'b1;
    wr_addr = address;
    wr_data = data;
    wr_strb = strobe;
    wr_aw_done = 1'b0;
    wr_w_done = 1'b0;
    wr_done = 1'b0;
    wr_dropped = 1'b0;
    wr_resp = 2'h0;
    wr_aw_delay = roll(max_delay + 1);
    wr_w_delay = roll(max_delay + 1);
    wr_busy = 1'b1;
  endtask

  task automatic write_finish(output logic [1:0] resp, output bit dropped, output bit timed_out);
    longint waited;
    waited = 0;
    while (!wr_done && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    timed_out = !wr_done;
    resp = wr_resp;
    dropped = wr_dropped;
    if (timed_out) begin
      error($sformatf("write to %04h got no response in %0d cycles", wr_addr, timeout_cycles));
      wr_busy = 1'b0;
    end
    wr_lock = 1'b0;
  endtask

  // READ ACCESS
  task automatic read_start(input logic [15:0] address);
    while (rd_lock)
      @(posedge clk);
    rd_lock = 1'b1;
    rd_addr = address;
    rd_ar_done = 1'b0;
    rd_done = 1'b0;
    rd_dropped = 1'b0;
    rd_resp = 2'h0;
    rd_data = 32'h0;
    rd_ar_delay = roll(max_delay + 1);
    rd_stall = rready_stall;
    rd_busy = 1'b1;
  endtask

  task automatic read_finish(output logic [31:0] data, output logic [1:0] resp, output bit dropped, output bit timed_out);
    longint waited;
    waited = 0;
    while (!rd_done && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    timed_out = !rd_done;
    data = rd_data;
    resp = rd_resp;
    dropped = rd_dropped;
    if (timed_out) begin
      error($sformatf("read of %04h got no response in %0d cycles", rd_addr, timeout_cycles));
      rd_busy = 1'b0;
    end
    rd_lock = 1'b0;
  endtask

  task automatic watch(input longint from_edge);
    watch_from = from_edge;
    watch_hit = 1'b0;
  endtask

endmodule
