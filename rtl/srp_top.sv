// MU-MIMO SINR and rate predictor, top level.
module srp_top #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gram_valid,
  output logic        gram_ready,
  input  logic [63:0] gram_data,
  input  logic [15:0] gram_index,
  input  logic        sch_cmd_valid,
  output logic        sch_cmd_ready,
  input  logic [31:0] sch_cmd_data,
  output logic        sch_res_valid,
  input  logic        sch_res_ready,
  output logic [63:0] sch_res_data,
  input  logic        axi_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        axi_phase,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int BANKS_PER_LANE = 8 / LANES;

  // CLOCKS AND RESETS
  logic clk_axi;
  logic core_rst;
  logic core_port_enable;
  logic axi_rst;
  logic axi_port_enable;

  srp_reset_sync u_core_rst (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_enable (core_port_enable),
    .rst         (core_rst)
  );

  srp_clock_div u_clock_div (
    .clk       (clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .clk_axi   (clk_axi),
    .axi_phase (axi_phase)
  );

  srp_reset_sync u_axi_rst (
    .clk         (clk_axi),
    .rst_n       (axi_rst_n),
    .port_enable (axi_port_enable),
    .rst         (axi_rst)
  );

  // SCAN
  // The flow stitches the chains and rewires these ports, so scan_in and scan_en have no load in RTL.
  assign scan_out = '0;

  // INGRESS
  logic        cmd_waiting;
  logic        search_active;
  logic        ingress_idle;
  logic        gram_wr_valid;
  logic [2:0]  gram_wr_bank;
  logic [7:0]  gram_wr_addr;
  logic [63:0] gram_wr_data;

  srp_ingress u_ingress (
    .clk           (clk),
    .rst           (core_rst),
    .port_enable   (core_port_enable),
    .bist_mode     (bist_mode),
    .gram_valid    (gram_valid),
    .gram_ready    (gram_ready),
    .gram_data     (gram_data),
    .gram_index    (gram_index),
    .cmd_waiting   (cmd_waiting),
    .search_active (search_active),
    .ingress_idle  (ingress_idle),
    .gram_wr_valid (gram_wr_valid),
    .gram_wr_bank  (gram_wr_bank),
    .gram_wr_addr  (gram_wr_addr),
    .gram_wr_data  (gram_wr_data)
  );

  // BIST CONTROLLER
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_cmp;
  logic        bist_clear;
  logic [17:0] macro_fail;
  logic [17:0] bist_map;

  srp_bist u_bist (
    .clk        (clk),
    .rst        (core_rst),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .macro_fail (macro_fail),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_clear (bist_clear),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .bist_map   (bist_map)
  );

  // MOVE BUS
  logic                    move_valid;
  logic [1:0]              move_op;
  logic [3:0]              move_add_station;
  logic [2:0]              move_add_slot;
  logic [2:0]              move_remove_slot;
  logic [7:0]              move_members;
  logic [31:0]             move_slot_station;
  logic [LANES-1:0]        move_done;
  logic [31:0]             cfg_a;
  logic [31:0]             cfg_noise;
  logic [207:0]            cfg_thr;
  logic                    cfg_load;

  // RECIPROCAL AND SINR BUSES
  logic [LANES-1:0]        recip_req_valid;
  logic [LANES-1:0]        recip_req_ready;
  logic [32*LANES-1:0]     recip_req_value;
  logic [LANES-1:0]        recip_rsp_valid;
  logic [31:0]             recip_rsp_value;
  logic [LANES-1:0]        sinr_valid;
  logic [LANES-1:0]        sinr_ready;
  logic [3*LANES-1:0]      sinr_slot;
  logic [32*LANES-1:0]     sinr_diag;
  logic [32*LANES-1:0]     sinr_energy;
  logic [LANES-1:0]        sinr_last;
  logic                    recip_idle;
  logic                    idx_valid;
  logic [2:0]              idx_slot;
  logic [7:0]              idx_value;

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [2*BANKS_PER_LANE-1:0] lane_fail;

    srp_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk               (clk),
      .rst               (core_rst),
      .test_mode         (test_mode),
      .gram_wr_valid     (gram_wr_valid),
      .gram_wr_bank      (gram_wr_bank),
      .gram_wr_addr      (gram_wr_addr),
      .gram_wr_data      (gram_wr_data),
      .move_valid        (move_valid),
      .move_op           (move_op),
      .move_add_station  (move_add_station),
      .move_add_slot     (move_add_slot),
      .move_remove_slot  (move_remove_slot),
      .move_members      (move_members),
      .move_slot_station (move_slot_station),
      .cfg_a             (cfg_a),
      .move_done         (move_done[l]),
      .recip_req_valid   (recip_req_valid[l]),
      .recip_req_ready   (recip_req_ready[l]),
      .recip_req_value   (recip_req_value[32*l +: 32]),
      .recip_rsp_valid   (recip_rsp_valid[l]),
      .recip_rsp_value   (recip_rsp_value),
      .sinr_valid        (sinr_valid[l]),
      .sinr_ready        (sinr_ready[l]),
      .sinr_slot         (sinr_slot[3*l +: 3]),
      .sinr_diag         (sinr_diag[32*l +: 32]),
      .sinr_energy       (sinr_energy[32*l +: 32]),
      .sinr_last         (sinr_last[l]),
      .bist_mode         (bist_mode),
      .bist_ce           (bist_ce),
      .bist_we           (bist_we),
      .bist_addr         (bist_addr),
      .bist_data         (bist_data),
      .bist_cmp          (bist_cmp),
      .bist_clear        (bist_clear),
      .bist_fail         (lane_fail)
    );

    // Gram banks fill BIST_MAP bits 0 to 7 and inverse macros bits 8 to 15, in lane order.
    assign macro_fail[l*BANKS_PER_LANE +: BANKS_PER_LANE] = lane_fail[BANKS_PER_LANE-1:0];
    assign macro_fail[8 + l*BANKS_PER_LANE +: BANKS_PER_LANE] = lane_fail[2*BANKS_PER_LANE-1:BANKS_PER_LANE];
  end

  // RECIPROCAL
  srp_recip #(
    .LANES (LANES)
  ) u_recip (
    .clk             (clk),
    .rst             (core_rst),
    .recip_req_valid (recip_req_valid),
    .recip_req_ready (recip_req_ready),
    .recip_req_value (recip_req_value),
    .recip_rsp_valid (recip_rsp_valid),
    .recip_rsp_value (recip_rsp_value),
    .sinr_valid      (sinr_valid),
    .sinr_ready      (sinr_ready),
    .sinr_slot       (sinr_slot),
    .sinr_diag       (sinr_diag),
    .sinr_energy     (sinr_energy),
    .sinr_last       (sinr_last),
    .cfg_a           (cfg_a),
    .cfg_noise       (cfg_noise),
    .cfg_load        (cfg_load),
    .idx_valid       (idx_valid),
    .idx_slot        (idx_slot),
    .idx_value       (idx_value),
    .recip_idle      (recip_idle)
  );

  // RATE
  logic        move_clear;
  logic        eval_start;
  logic [7:0]  eval_members;
  logic        eval_done;
  logic [31:0] eval_mcs;
  logic [15:0] eval_score;
  logic        tbl_req;
  logic        tbl_we;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;

  srp_rate u_rate (
    .clk           (clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .idx_valid     (idx_valid),
    .idx_slot      (idx_slot),
    .idx_value     (idx_value),
    .move_clear    (move_clear),
    .eval_start    (eval_start),
    .move_members  (eval_members),
    .cfg_thr       (cfg_thr),
    .eval_done     (eval_done),
    .eval_mcs      (eval_mcs),
    .eval_score    (eval_score),
    .search_active (search_active),
    .tbl_req       (tbl_req),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .bist_mode     (bist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_clear    (bist_clear),
    .bist_fail     (macro_fail[16])
  );

  // SEQUENCER
  logic [31:0]  reg_a;
  logic [31:0]  reg_noise;
  logic [7:0]   reg_move_limit;
  logic [207:0] reg_thr;
  logic         busy;
  logic [4:0]   ranked_count;
  logic         bad_opcode;
  logic [15:0]  perf_longest;
  logic [15:0]  perf_moves;
  logic         res_req;
  logic [4:0]   res_addr;
  logic         res_ack;
  logic [31:0]  res_rdata;
  logic         core_write_waiting;
  logic         core_read_waiting;

  // Commands stay out until the AXI domain's last reset edge has passed, so no command copies registers that are
  // being reset. The AXI second stage alone rises one clk cycle too early for that.
  srp_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk               (clk),
    .rst               (core_rst),
    .test_mode         (test_mode),
    .port_enable       (core_port_enable & axi_port_enable & ~axi_rst),
    .result_enable     (core_port_enable),
    .sch_cmd_valid     (sch_cmd_valid),
    .sch_cmd_ready     (sch_cmd_ready),
    .sch_cmd_data      (sch_cmd_data),
    .sch_res_valid     (sch_res_valid),
    .sch_res_ready     (sch_res_ready),
    .sch_res_data      (sch_res_data),
    .cmd_waiting       (cmd_waiting),
    .ingress_idle      (ingress_idle),
    .search_active     (search_active),
    .reg_a             (reg_a),
    .reg_noise         (reg_noise),
    .reg_move_limit    (reg_move_limit),
    .reg_thr           (reg_thr),
    .cfg_a             (cfg_a),
    .cfg_noise         (cfg_noise),
    .cfg_thr           (cfg_thr),
    .cfg_load          (cfg_load),
    .move_valid        (move_valid),
    .move_op           (move_op),
    .move_add_station  (move_add_station),
    .move_add_slot     (move_add_slot),
    .move_remove_slot  (move_remove_slot),
    .move_members      (move_members),
    .move_slot_station (move_slot_station),
    .move_done         (move_done),
    .recip_idle        (recip_idle),
    .move_clear        (move_clear),
    .eval_start        (eval_start),
    .eval_members      (eval_members),
    .eval_done         (eval_done),
    .eval_mcs          (eval_mcs),
    .eval_score        (eval_score),
    .busy              (busy),
    .ranked_count      (ranked_count),
    .bad_opcode        (bad_opcode),
    .perf_longest      (perf_longest),
    .perf_moves        (perf_moves),
    .res_req           (res_req),
    .res_addr          (res_addr),
    .res_ack           (res_ack),
    .res_rdata         (res_rdata),
    .axi_write_waiting (core_write_waiting),
    .axi_read_waiting  (core_read_waiting),
    .bist_mode         (bist_mode),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_cmp          (bist_cmp),
    .bist_clear        (bist_clear),
    .bist_fail         (macro_fail[17])
  );

  // REGISTERS
  srp_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_axi            (clk_axi),
    .rst                (axi_rst),
    .port_enable        (axi_port_enable),
    .core_enable        (core_port_enable),
    .clk                (clk),
    .core_rst           (core_rst),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .reg_a              (reg_a),
    .reg_noise          (reg_noise),
    .reg_move_limit     (reg_move_limit),
    .reg_thr            (reg_thr),
    .busy               (busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_map           (bist_map),
    .ranked_count       (ranked_count),
    .bad_opcode         (bad_opcode),
    .perf_longest       (perf_longest),
    .perf_moves         (perf_moves),
    .tbl_req            (tbl_req),
    .tbl_we             (tbl_we),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .res_req            (res_req),
    .res_addr           (res_addr),
    .res_ack            (res_ack),
    .res_rdata          (res_rdata),
    .core_write_waiting (core_write_waiting),
    .core_read_waiting  (core_read_waiting)
  );

endmodule
