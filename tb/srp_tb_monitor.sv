module srp_tb_monitor (
  input  logic        clk,
  input  logic        smp,
  input  longint      cycle,
  input  bit          enable,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        gram_valid,
  input  logic        gram_ready,
  input  logic [15:0] gram_index,
  input  logic        sch_cmd_valid,
  input  logic        sch_cmd_ready,
  input  logic        sch_res_valid,
  input  logic        sch_res_ready,
  input  logic [63:0] sch_res_data,
  input  logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic        s_axi_bvalid,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic        s_axi_rvalid,
  input  logic        axi_phase,
  input  logic        bist_mode,
  input  logic        bist_start,
  input  logic        bist_done,
  input  logic        bist_fail,
  output logic        axi_stage2,
  output logic        axi_resetting
);

  int errors = 0;

  // REFERENCE RESET SYNCHRONIZERS
  // Stage n is high after the n-th edge of the domain's own clock that sampled the reset low.
  // The port readies and valids are low while stage 2, 3 or 4 is high: from the second edge
  // with the reset low until one cycle after the logic behind them leaves reset (stage 4 is
  // stage 3 one cycle later). An AXI reset also holds sch_cmd_ready low while its stage 2 or 3
  // is high, until the AXI domain leaves reset.
  logic [4:1] core_stage = 4'hF;
  logic [4:1] axi_stage = 4'hF;
  bit         axi_edge = 1'b0;            // the coming clk edge is a clk_axi edge

  always @(posedge clk) begin
    core_stage <= {core_stage[3:1], !rst_n};
    if (axi_edge)
      axi_stage <= {axi_stage[3:1], !axi_rst_n};
  end

  assign axi_stage2 = axi_stage[2];
  assign axi_resetting = |axi_stage;

  // PORT STATE
  bit          command_held = 1'b0;
  bit          gram_frozen = 1'b0;    // a waiting command allows no further Gram word
  longint      command_edge = 0;
  bit          set_open = 1'b0;
  bit          set_closed = 1'b0;     // the last word of a set was taken at the last edge
  bit          result_waiting = 1'b0;
  logic [63:0] result_held = 64'h0;
  logic [2:0]  phase_history = 3'b0;
  longint      irregular_until = 0;   // last edge at which the clk_axi phase may slip after a core reset
  int          bist_cycles = 0;
  bit          done_seen = 1'b0;
  bit          fail_seen = 1'b0;
  longint      start_edge = -100;
  longint      gram_words = 0;
  longint      commands = 0;
  longint      results = 0;
  bit          write_open = 1'b0;     // an AXI write taken and not yet answered
  bit          read_open = 1'b0;
  bit          write_held = 1'b0;     // open when the last result was taken
  bit          read_held = 1'b0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle + 1, message);
  endfunction

  always @(posedge smp) begin
    bit     gram_fire;
    bit     command_fire;
    bit     result_fire;
    bit     core_blocked;
    bit     core_deep;
    bit     axi_blocked;
    bit     axi_closed;
    longint edge_number;

    axi_edge = axi_phase;
    edge_number = cycle + 1;
    gram_fire = gram_valid && gram_ready;
    command_fire = sch_cmd_valid && sch_cmd_ready;
    result_fire = sch_res_valid && sch_res_ready;
    core_blocked = |core_stage[4:2];
    core_deep = core_stage[3] && core_stage[4];
    axi_blocked = |axi_stage[4:2];
    axi_closed = axi_stage[2] || axi_stage[3];
    if (!core_stage[1] && |core_stage[4:2])
      irregular_until = edge_number + 8;

    if (enable) begin
      // CORE PORTS IN RESET
      if (core_blocked && gram_ready)
        error($sformatf("gram_ready is high from the second edge of a core reset to the first cycle after it (core stages %b)", core_stage));
      if (core_blocked && sch_cmd_ready)
        error($sformatf("sch_cmd_ready is high from the second edge of a core reset to the first cycle after it (core stages %b)", core_stage));
      if (core_blocked && sch_res_valid)
        error($sformatf("sch_res_valid is high from the second edge of a core reset to the first cycle after it (core stages %b)", core_stage));
      if (axi_closed && sch_cmd_ready)
        error($sformatf("sch_cmd_ready is high from the second clk_axi edge of an AXI reset until the AXI domain leaves it (AXI reset stages %b, axi_rst_n %0d)", axi_stage, axi_rst_n));

      // AXI PORTS IN RESET
      if (axi_phase && axi_blocked && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        error($sformatf("an AXI ready or valid is high from the second clk_axi edge of an AXI reset to the first cycle after it (AXI stages %b; awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                       axi_stage, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (axi_phase && core_deep && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)))
        error("an AXI access is accepted during a core reset");

      // CLK_AXI PHASE
      // The divider may stretch one low phase right after a core reset is released, nowhere else.
      if (axi_phase && phase_history[0])
        error("axi_phase is high in two cycles in a row");
      if (!axi_phase && !phase_history[0] && edge_number > irregular_until)
        error("axi_phase is low in two cycles in a row away from a core reset release");
      if (!axi_phase && phase_history[2:0] == 3'b000)
        error("axi_phase is low in four cycles in a row");

      // RESULT HOLD
      if (result_waiting && !(|core_stage) && (!sch_res_valid || sch_res_data != result_held))
        error("sch_res_valid fell or sch_res_data changed before sch_res_ready");
      if (sch_res_valid && !command_held && !core_blocked)
        error("sch_res_valid is high with no command held");

      // COMMAND HOLD AND GRAM ARBITRATION
      if (command_held && sch_cmd_ready)
        error("sch_cmd_ready is high while a command is held");

      // COMMAND READY WHILE IDLE
      // Only an access taken before the last result may hold sch_cmd_ready low. It is allowed
      // one cycle after the access is answered, and after a Gram set closes, because the ready
      // comes from a register.
      if (!sch_cmd_ready && !command_held && !(|core_stage) && !(|axi_stage) && !set_open && !set_closed
          && !write_held && !read_held)
        error("sch_cmd_ready is low with no command held, both domains out of reset, no Gram set open and no access held by the last search");
      if (gram_fire && gram_frozen)
        error($sformatf("Gram word %04h accepted while a command waits after its set (command accepted at edge %0d)", gram_index, command_edge));

      // BIST
      if (bist_mode && bist_cycles >= 4 && gram_ready)
        error("gram_ready is high in BIST mode");
      if (done_seen && !bist_done && edge_number > start_edge + 8 && !(|core_stage))
        error("bist_done fell without a new start");
      if (fail_seen && !bist_fail && edge_number > start_edge + 8 && !(|core_stage))
        error("bist_fail fell without a new start");
    end

    // STATE FOR THE NEXT CYCLE
    phase_history = {phase_history[1:0], axi_phase};
    result_waiting = sch_res_valid && !sch_res_ready;
    result_held = sch_res_data;
    set_closed = gram_fire && gram_index[15];
    if (gram_fire) begin
      gram_words++;
      set_open = !gram_index[15];
    end
    if (axi_phase && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)))
      write_open = 1'b1;
    if (axi_phase && s_axi_arvalid && s_axi_arready)
      read_open = 1'b1;
    if (s_axi_bvalid) begin
      write_open = 1'b0;
      write_held = 1'b0;
    end
    if (s_axi_rvalid) begin
      read_open = 1'b0;
      read_held = 1'b0;
    end
    if (command_fire) begin
      commands++;
      command_held = 1'b1;
      command_edge = edge_number;
      gram_frozen = 1'b0;
    end else if (command_held && !gram_frozen && edge_number > command_edge && !set_open) begin
      gram_frozen = 1'b1;
    end
    if (result_fire) begin
      results++;
      command_held = 1'b0;
      gram_frozen = 1'b0;
      write_held = write_open;
      read_held = read_open;
    end
    if (axi_stage[2]) begin
      write_open = 1'b0;
      read_open = 1'b0;
      write_held = 1'b0;
      read_held = 1'b0;
    end
    if (core_stage[3]) begin
      command_held = 1'b0;
      gram_frozen = 1'b0;
      set_open = 1'b0;
      result_waiting = 1'b0;
    end
    bist_cycles = bist_mode ? bist_cycles + 1 : 0;
    if (bist_start)
      start_edge = edge_number;
    done_seen = bist_done;
    fail_seen = bist_fail;
  end

endmodule
