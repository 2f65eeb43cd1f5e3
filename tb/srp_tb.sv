`timescale 1ns / 1ps

module srp_tb;
  import srp_tb_pkg::*;

  // RUN SETTINGS
  string       test = "workload";
  string       case_name = "workload";
  logic [31:0] seed = 32'd1;
  real         period_ns = 1.0;
  longint      watchdog_cycles = 3_000_000;

  // CLOCK AND SAMPLE POINT
  // The bench drives at the falling clk edge, moves the reset pins 0.3 period before a
  // rising edge and samples handshakes 0.1 period before it, so nothing races the design.
  logic        clk = 1'b0;
  logic        smp = 1'b0;
  longint      cycle = 0;

  // DESIGN PORTS
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        gram_valid;
  logic        gram_ready;
  logic [63:0] gram_data;
  logic [15:0] gram_index;
  logic        sch_cmd_valid;
  logic        sch_cmd_ready;
  logic [31:0] sch_cmd_data;
  logic        sch_res_valid;
  logic        sch_res_ready;
  logic [63:0] sch_res_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        axi_phase;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;
  logic        bist_mode = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  srp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .gram_valid    (gram_valid),
    .gram_ready    (gram_ready),
    .gram_data     (gram_data),
    .gram_index    (gram_index),
    .sch_cmd_valid (sch_cmd_valid),
    .sch_cmd_ready (sch_cmd_ready),
    .sch_cmd_data  (sch_cmd_data),
    .sch_res_valid (sch_res_valid),
    .sch_res_ready (sch_res_ready),
    .sch_res_data  (sch_res_data),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_phase     (axi_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // BENCH UNITS
  bit   monitor_enable = 1'b0;
  logic axi_stage2;
  logic axi_resetting;

  srp_tb_case u_case ();
  srp_tb_case u_variant ();

  srp_tb_gram u_gram (
    .clk        (clk),
    .smp        (smp),
    .cycle      (cycle),
    .gram_valid (gram_valid),
    .gram_ready (gram_ready),
    .gram_data  (gram_data),
    .gram_index (gram_index)
  );

  srp_tb_sched u_sched (
    .clk           (clk),
    .smp           (smp),
    .cycle         (cycle),
    .sch_cmd_valid (sch_cmd_valid),
    .sch_cmd_ready (sch_cmd_ready),
    .sch_cmd_data  (sch_cmd_data),
    .sch_res_valid (sch_res_valid),
    .sch_res_ready (sch_res_ready),
    .sch_res_data  (sch_res_data)
  );

  srp_tb_axi u_axi (
    .clk           (clk),
    .smp           (smp),
    .cycle         (cycle),
    .axi_phase     (axi_phase),
    .axi_stage2    (axi_stage2),
    .axi_resetting (axi_resetting),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  srp_tb_monitor u_mon (
    .clk           (clk),
    .smp           (smp),
    .cycle         (cycle),
    .enable        (monitor_enable),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .gram_valid    (gram_valid),
    .gram_ready    (gram_ready),
    .gram_index    (gram_index),
    .sch_cmd_valid (sch_cmd_valid),
    .sch_cmd_ready (sch_cmd_ready),
    .sch_res_valid (sch_res_valid),
    .sch_res_ready (sch_res_ready),
    .sch_res_data  (sch_res_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .axi_phase     (axi_phase),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .axi_stage2    (axi_stage2),
    .axi_resetting (axi_resetting)
  );

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns * 0.5);
    forever begin
      clk = 1'b1;
      #(period_ns * 0.5) clk = 1'b0;
      #(period_ns * 0.4) smp = 1'b1;
      #(period_ns * 0.1) smp = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // PIN TIMING
  task automatic reset_point();
    @(negedge clk);
    #(period_ns * 0.2);
  endtask

  task automatic cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // CORE RESET AT THE PINS
  // rst_n is held low at the given number of clk edges, and the task returns 0.3 period before the last of them
  // (edge s). A transfer queued then is offered in the cycle that ends at edge s + 1, the first with rst_n high.
  task automatic enter_core_reset(input int edges, output longint first_low);
    reset_point();
    rst_n = 1'b0;
    first_low = cycle + 1;
    repeat (edges - 1)
      reset_point();
  endtask

  task automatic release_core_reset(output longint release_edge);
    reset_point();
    rst_n = 1'b1;
    release_edge = cycle + 1;
  endtask

  // A 3 ns pulse is sampled low at three clk edges, or at two when its first edge resolves high.
  function automatic string core_reset_form(input int edges);
    case (edges)
      1:       return "a core reset sampled at one edge, shorter than the minimum";
      2:       return "a 3 ns core reset whose first edge resolves high";
      3:       return "a 3 ns core reset";
      default: return $sformatf("a core reset of %0d edges", edges);
    endcase
  endfunction

  // RESULT CHECK
  // Every command pushes its expected result; results are compared in order as they arrive.
  logic [63:0] expected_results [$];
  string       expected_labels [$];
  longint      results_checked = 0;

  always @(negedge clk) begin : compare_results
    logic [63:0] result;
    while (u_sched.results.size() > 0) begin
      result = u_sched.results.pop_front();
      void'(u_sched.result_edges.pop_front());
      results_checked++;
      if (expected_results.size() == 0) begin
        fail($sformatf("result %016h arrived with no command outstanding", result));
      end else if (result !== expected_results[0]) begin
        fail($sformatf("%s: result %016h, expected %016h", expected_labels[0], result, expected_results[0]));
        void'(expected_results.pop_front());
        void'(expected_labels.pop_front());
      end else begin
        void'(expected_results.pop_front());
        void'(expected_labels.pop_front());
      end
    end
  end

  // REPORTING
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60)
      $display("ERROR cycle %0d: %s: %s", cycle, test, message);
  endfunction

  function automatic int all_errors();
    return errors + u_axi.errors + u_mon.errors;
  endfunction

  task automatic finish_run();
    repeat (4)
      @(posedge clk);
    if (expected_results.size() != 0)
      fail($sformatf("%0d commands never returned a result", expected_results.size()));
    $display("FIGURE cycles %0d", cycle);
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", all_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  task automatic issue(input logic [31:0] command, input logic [63:0] expected, input string label);
    expected_results.push_back(expected);
    expected_labels.push_back(label);
    u_sched.push(command);
  endtask

  task automatic wait_results(input longint count, input longint limit, output bit ok);
    longint waited;
    waited = 0;
    while (results_checked < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    ok = results_checked >= count;
    if (!ok)
      fail($sformatf("no result within %0d cycles (%s)", limit, expected_labels.size() > 0 ? expected_labels[0] : "none expected"));
  endtask

  task automatic wait_all(input longint limit, output bit ok);
    wait_results(results_checked + expected_results.size(), limit, ok);
  endtask

  // A core reset discards the command that it finds held.
  longint held_at_reset = 0;
  longint discarded = 0;     // commands that a core reset discarded

  task automatic count_held();
    fork
      begin
        cycles(3);
        held_at_reset = u_sched.accept_count - u_sched.result_count - discarded;
      end
    join_none
  endtask

  task automatic discard_held();
    if (held_at_reset > 0 && expected_results.size() > 0) begin
      discarded++;
      void'(expected_results.pop_front());
      void'(expected_labels.pop_front());
      results_checked++;
    end
    held_at_reset = 0;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cycles(10);
    reset_point();
    rst_n = 1'b1;
    u_sched.in_power_up = 1'b0;
    cycles(6);
    reset_point();
    axi_rst_n = 1'b1;
    u_axi.in_power_up = 1'b0;
    cycles(12);
    monitor_enable = 1'b1;
  endtask

  // AXI ACCESS
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    bit dropped;
    bit timed_out;
    u_axi.write_start(address, data, strobe);
    u_axi.write_finish(resp, dropped, timed_out);
    if (dropped)
      fail($sformatf("write to %04h was dropped outside an AXI reset", address));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    bit dropped;
    bit timed_out;
    u_axi.read_start(address);
    u_axi.read_finish(data, resp, dropped, timed_out);
    if (dropped)
      fail($sformatf("read of %04h was dropped outside an AXI reset", address));
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, 4'hF, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write of %08h to %04h answered %0d", data, address, resp));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of %04h answered %0d", address, resp));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic expect_slverr_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] resp;
    axi_write(address, data, strobe, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("write to %04h with strobe %h answered %0d, expected SLVERR", address, strobe, resp));
  endtask

  task automatic expect_slverr_read(input logic [15:0] address);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(address, data, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("read of %04h answered %0d, expected SLVERR", address, resp));
  endtask

  function automatic logic [15:0] table_address(input int entry);
    return ADDR_RATE_TABLE + 16'(4 * entry);
  endfunction

  // RANDOM NUMBERS
  logic [31:0] rng = 32'h9e3779b9;

  function automatic int roll(input int range);
    rng = next_random(rng);
    return int'(rng % 32'(range));
  endfunction

  function automatic logic [31:0] random_word();
    rng = next_random(rng);
    return rng;
  endfunction

  // CASE DATA
  int     lanes = 0;
  longint move_cycles = 0;
  longint longest_command = 0;

  task automatic open_case(input string name, output bit ok);
    string problem;
    u_case.load(name, problem);
    ok = problem == "";
    if (!ok)
      fail({"case ", name, ": ", problem});
  endtask

  task automatic write_config();
    for (int line = 0; line < REG_LINES; line++)
      write_reg(config_address(line), u_case.regs[line]);
  endtask

  task automatic write_table();
    for (int entry = 0; entry < TABLE_LINES; entry++)
      write_reg(table_address(entry), u_case.rate_table[entry]);
  endtask

  // The set ends on the norms of stations 0 to 3 in tone group 31, a word that every
  // case reads, so that a lost last word shows in the result.
  localparam logic [10:0] LAST_WORD = 11'h7FC;

  task automatic push_set(input int first_word = 0);
    for (int word = first_word; word < GRAM_WORDS; word++)
      if (11'(word) != LAST_WORD)
        u_gram.push({5'h0, 11'(word)}, u_case.gram[word]);
    u_gram.push({5'h10, LAST_WORD}, u_case.gram[LAST_WORD]);
  endtask

  // A complete set of noise over every norm word, so that a search on stale banks fails.
  task automatic push_noise_set();
    for (int group = 31; group >= 0; group--)
      for (int word = 63; word >= 60; word--)
        u_gram.push({group == 0 && word == 60, 4'h0, 5'(group), 6'(word)}, {random_word(), random_word()});
  endtask

  task automatic wait_gram();
    bit done;
    u_gram.wait_idle(200_000, done);
    if (!done)
      fail($sformatf("the Gram set did not drain, %0d words left", u_gram.queue.size()));
  endtask

  task automatic prepare_case();
    fork
      begin
        write_config();
        write_table();
      end
      begin
        push_set();
        wait_gram();
      end
    join
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    read_reg(ADDR_ID, id);
    if ((id & 32'hFFFF_FFF0) != ID_UPPER)
      fail($sformatf("ID reads %08h", id));
    lanes = int'(id[3:0]);
    if (lanes != 2 && lanes != 4) begin
      fail($sformatf("ID gives %0d lanes", lanes));
      lanes = 4;
    end
  endtask

  // COMMAND AND ITS STATUS
  task automatic check_status(input int c, input longint duration);
    logic [31:0] status;
    logic [31:0] perf;
    logic [31:0] low;
    logic [31:0] high;
    logic [3:0]  opcode;
    bit          bad;
    int          ranked;

    opcode = u_case.cmds[c][31:28];
    bad = opcode != OP_SEARCH && opcode != OP_EVALUATE;
    ranked = u_case.ranked_of(c);
    read_reg(ADDR_STATUS, status);
    if (status[0])
      fail($sformatf("%s command %0d: STATUS.busy is set after the result was taken", u_case.name, c));
    if (status[3] != bad)
      fail($sformatf("%s command %0d: STATUS.bad_opcode is %0d", u_case.name, c, status[3]));
    if (int'(status[12:8]) != ranked)
      fail($sformatf("%s command %0d: ranked count %0d, expected %0d", u_case.name, c, status[12:8], ranked));
    read_reg(ADDR_PERF, perf);
    if (int'(perf[31:16]) != u_case.moves_of(c))
      fail($sformatf("%s command %0d: PERF counts %0d moves, expected %0d", u_case.name, c, perf[31:16], u_case.moves_of(c)));
    if (duration > longest_command)
      longest_command = duration;
    if (longint'(perf[15:0]) > longest_command)
      fail($sformatf("%s command %0d: PERF gives a move of %0d cycles, longer than any command (%0d)", u_case.name, c, perf[15:0], longest_command));
    if (longint'(perf[15:0]) > move_cycles)
      move_cycles = longint'(perf[15:0]);
    for (int r = 0; r < ranked && r < 16; r++) begin
      read_reg(ADDR_RESULT + 16'(8 * r), low);
      read_reg(ADDR_RESULT + 16'(8 * r + 4), high);
      if ({high, low} !== u_case.entry_of(c, r))
        fail($sformatf("%s command %0d: ranked entry %0d reads %08h%08h, expected %016h", u_case.name, c, r, high, low, u_case.entry_of(c, r)));
    end
    if (bad) begin
      write_reg(ADDR_STATUS, 32'h8);
      expect_reg(ADDR_STATUS, 32'h0, 32'h8, "STATUS.bad_opcode after a write of 1");
    end
  endtask

  task automatic run_command(input int c, input bit ranked, output longint duration);
    bit ok;
    issue(u_case.cmds[c], u_case.result_of(c), $sformatf("%s command %0d (%08h)", u_case.name, c, u_case.cmds[c]));
    wait_all(1_500_000, ok);
    duration = u_sched.result_edge - u_sched.accept_edge;
    if (ok && ranked)
      check_status(c, duration);
  endtask

  task automatic run_case(input string name, input bit verbose);
    bit     ok;
    longint duration;
    open_case(name, ok);
    if (!ok)
      return;
    prepare_case();
    for (int c = 0; c < u_case.commands; c++) begin
      run_command(c, 1'b1, duration);
      if (verbose)
        $display("%s command %0d (%08h): %0d moves in %0d cycles", name, c, u_case.cmds[c], u_case.moves_of(c), duration);
    end
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint start;
    read_lanes();
    u_sched.ready_percent = 70;
    u_gram.gap_percent = 5;
    u_axi.max_delay = 1;
    start = cycle;
    run_case(case_name, 1'b1);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE move_cycles %0d", move_cycles);
    $display("workload took %0d cycles", cycle - start);
    if (move_cycles == 0)
      fail("no move on an eight-station group was timed in the workload");
  endtask

  // MEMORY BIST
  longint bist_cycles = 0;

  task automatic march(input logic [17:0] expected_map, input string label);
    longint start;
    longint waited;
    logic [31:0] status;

    @(negedge clk);
    bist_start = 1'b1;
    start = cycle + 1;
    @(negedge clk);
    bist_start = 1'b0;
    waited = 0;
    while (bist_done && waited < 16) begin
      @(negedge clk);
      waited++;
    end
    if (bist_done)
      fail({label, ": bist_done did not clear at the start"});
    waited = 0;
    while (!bist_done && waited < 40_000) begin
      @(negedge clk);
      waited++;
    end
    if (!bist_done) begin
      fail({label, ": no bist_done within 40000 cycles"});
      return;
    end
    if (cycle - start > bist_cycles)
      bist_cycles = cycle - start;
    if (bist_fail != (expected_map != 18'h0))
      fail($sformatf("%s: bist_fail is %0d", label, bist_fail));
    cycles(4);
    read_reg(ADDR_STATUS, status);
    if (status[2:1] != {expected_map != 18'h0, 1'b1})
      fail($sformatf("%s: STATUS reads %08h", label, status));
    expect_reg(ADDR_BIST_MAP, {14'h0, expected_map}, 32'h0003_FFFF, label);
  endtask

  // RESET AFTER A FAILING MARCH
  // A core reset of the minimum length, with bist_mode held high, must clear bist_done, bist_fail and BIST_MAP.
  task automatic reset_after_march(input string label);
    longint      first_low;
    longint      release_edge;
    logic [31:0] status;

    if (!bist_done || !bist_fail)
      fail({label, ": the march before the reset did not end failing"});
    enter_core_reset(3, first_low);
    release_core_reset(release_edge);
    cycles(8);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("%s: bist_done %b and bist_fail %b after the core reset", label, bist_done, bist_fail));
    read_reg(ADDR_STATUS, status);
    if (status[2:1] !== 2'b00)
      fail($sformatf("%s: STATUS reads %08h after the core reset", label, status));
    expect_reg(ADDR_BIST_MAP, 32'h0, 32'h0003_FFFF, {label, ": BIST_MAP after the core reset"});
  endtask

  task automatic run_bist();
    int    per_lane;
    string path;
    read_lanes();
    per_lane = 8 / lanes;
    @(negedge clk);
    bist_mode = 1'b1;
    cycles(8);
    march(18'h0, "clean march");
    $display("clean march: %0d cycles", bist_cycles);
    for (int lane = 0; lane < lanes; lane++) begin
      for (int bank = 0; bank < per_lane; bank++) begin
        path = $sformatf("gen_lane[%0d].u_lane.gen_gram[%0d]", lane, bank);
        srp_fault_pkg::stuck_path = path;
        march(18'h1 << (lane * per_lane + bank), path);
        path = $sformatf("gen_lane[%0d].u_lane.gen_inv[%0d]", lane, bank);
        srp_fault_pkg::stuck_path = path;
        march(18'h1 << (8 + lane * per_lane + bank), path);
      end
    end
    srp_fault_pkg::stuck_path = "u_rate";
    march(18'h1 << 16, "u_rate");
    srp_fault_pkg::stuck_path = "u_seq";
    march(18'h1 << 17, "u_seq");
    srp_fault_pkg::stuck_path = "";
    reset_after_march("u_seq");
    march(18'h0, "clean march after the faults");
    $display("FIGURE bist_cycles %0d", bist_cycles);
    @(negedge clk);
    bist_mode = 1'b0;
    cycles(8);
    run_case($test$plusargs("case=") ? case_name : "zero_gram", 1'b1);
  endtask

  // NUMERIC CASES
  task automatic run_numeric(input string list);
    string name;
    void'($value$plusargs("cases=%s", list));
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name != "")
          run_case(name, 1'b1);
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
  endtask

  // AXI4-LITE SLAVE
  task automatic run_axi();
    logic [31:0] values [REG_LINES];
    logic [31:0] data;
    logic [31:0] merged;
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    logic [3:0]  strobe;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    bit          dropped;
    bit          timed_out;
    bit          ok;
    logic [15:0] unmapped [] = '{16'h000C, 16'h001C, 16'h0054, 16'h0058, 16'h005C, 16'h0064, 16'h0100,
                                 16'h0FFC, 16'h1400, 16'h2080, 16'h3000, 16'h8000, 16'hFFFC};
    logic [15:0] read_only [] = '{ADDR_ID, ADDR_PERF, ADDR_BIST_MAP, ADDR_RESULT, 16'h207C};

    // identity and reset values
    read_lanes();
    expect_reg(ADDR_STATUS, 32'h0, 32'h0000_1F0F, "STATUS after reset");
    expect_reg(ADDR_PERF, 32'h0, 32'hFFFF_FFFF, "PERF after reset");
    expect_reg(ADDR_BIST_MAP, 32'h0, 32'h0003_FFFF, "BIST_MAP after reset");
    for (int line = 0; line < REG_LINES; line++)
      expect_reg(config_address(line), config_reset(config_address(line)), config_mask(config_address(line)), "reset value");

    // back-to-back writes with bready toggling, then reads with rready held low
    u_axi.bready_percent = 40;
    u_axi.max_delay = 2;
    for (int round = 0; round < 3; round++) begin
      for (int line = 0; line < REG_LINES; line++) begin
        values[line] = random_word();
        write_reg(config_address(line), values[line]);
      end
      u_axi.rready_percent = 50;
      u_axi.rready_stall = 6;
      for (int line = REG_LINES - 1; line >= 0; line--)
        expect_reg(config_address(line), values[line], config_mask(config_address(line)), "write then read");
      u_axi.rready_stall = 0;
    end

    // byte strobes on registers
    for (int trial = 0; trial < 24; trial++) begin
      int line;
      line = roll(REG_LINES);
      data = random_word();
      strobe = 4'(roll(16));
      axi_write(config_address(line), data, strobe, write_resp);
      if (write_resp != RESP_OKAY)
        fail($sformatf("register write with strobe %h answered %0d", strobe, write_resp));
      for (int b = 0; b < 4; b++)
        merged[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : values[line][8 * b +: 8];
      values[line] = merged;
      expect_reg(config_address(line), values[line], config_mask(config_address(line)), $sformatf("strobe %h", strobe));
    end

    // one write and one read outstanding together
    u_axi.max_delay = 3;
    for (int trial = 0; trial < 8; trial++) begin
      int line;
      int other;
      line = roll(REG_LINES);
      other = (line + 1 + roll(REG_LINES - 1)) % REG_LINES;
      values[line] = random_word();
      u_axi.write_start(config_address(line), values[line], 4'hF);
      u_axi.read_start(config_address(other));
      u_axi.write_finish(write_resp, dropped, timed_out);
      u_axi.read_finish(data, read_resp, dropped, timed_out);
      if (write_resp != RESP_OKAY || read_resp != RESP_OKAY)
        fail("concurrent write and read were not both OKAY");
      if ((data & config_mask(config_address(other))) != (values[other] & config_mask(config_address(other))))
        fail($sformatf("concurrent read of %04h gave %08h", config_address(other), data));
    end
    u_axi.max_delay = 1;

    // errors change nothing
    foreach (unmapped[i]) begin
      expect_slverr_read(unmapped[i]);
      expect_slverr_write(unmapped[i], random_word(), 4'hF);
    end
    foreach (read_only[i])
      expect_slverr_write(read_only[i], random_word(), 4'hF);
    read_lanes();
    expect_reg(ADDR_PERF, 32'h0, 32'hFFFF_FFFF, "PERF after a refused write");
    expect_reg(ADDR_BIST_MAP, 32'h0, 32'h0003_FFFF, "BIST_MAP after a refused write");
    for (int line = 0; line < REG_LINES; line++)
      expect_reg(config_address(line), values[line], config_mask(config_address(line)), "after refused writes");

    // rate table, full words only
    open_case(case_name, ok);
    if (!ok)
      return;
    u_axi.bready_percent = 70;
    u_axi.rready_percent = 70;
    for (int entry = 0; entry < TABLE_LINES; entry++)
      write_reg(table_address(entry), random_word() ^ u_case.rate_table[entry]);
    write_table();
    for (int entry = 0; entry < TABLE_LINES; entry++)
      expect_reg(table_address(entry), u_case.rate_table[entry], 32'hFFFF_FFFF, $sformatf("rate-table entry %0d", entry));
    for (int trial = 0; trial < 6; trial++) begin
      int entry;
      entry = roll(TABLE_LINES);
      strobe = 4'(1 + roll(14));
      expect_slverr_write(table_address(entry), ~u_case.rate_table[entry], strobe);
      expect_reg(table_address(entry), u_case.rate_table[entry], 32'hFFFF_FFFF, "rate-table entry after a partial write");
    end

    // write and read of one entry: handshake order decides, a tie goes to the write
    u_axi.max_delay = 1;
    for (int trial = 0; trial < 12; trial++) begin
      int     entry;
      longint write_edge;
      entry = roll(TABLE_LINES);
      read_reg(table_address(entry), old_entry);
      new_entry = random_word();
      u_axi.write_start(table_address(entry), new_entry, 4'hF);
      u_axi.read_start(table_address(entry));
      u_axi.write_finish(write_resp, dropped, timed_out);
      u_axi.read_finish(data, read_resp, dropped, timed_out);
      write_edge = (u_axi.wr_aw_edge > u_axi.wr_w_edge) ? u_axi.wr_aw_edge : u_axi.wr_w_edge;
      if (write_resp != RESP_OKAY || read_resp != RESP_OKAY)
        fail("rate-table write and read were not both OKAY");
      else if (u_axi.rd_ar_edge >= write_edge && data != new_entry)
        fail($sformatf("entry %0d read after its write (edges %0d, %0d) gave %08h, expected %08h", entry, u_axi.rd_ar_edge, write_edge, data, new_entry));
      else if (u_axi.rd_ar_edge < write_edge && data != old_entry)
        fail($sformatf("entry %0d read before its write (edges %0d, %0d) gave %08h, expected %08h", entry, u_axi.rd_ar_edge, write_edge, data, old_entry));
      write_reg(table_address(entry), u_case.rate_table[entry]);
    end

    // commands that make no move
    begin
      bit done;
      issue({OP_SEARCH, 8'd10, 4'd8, 16'h0}, 64'h0, "search of an empty pool");
      wait_all(10_000, done);
      expect_reg(ADDR_STATUS, 32'h0, 32'h0000_1F09, "STATUS after an empty pool");
      expect_reg(ADDR_PERF, 32'h0, 32'hFFFF_0000, "PERF after an empty pool");
      issue({4'd3, 8'd10, 4'd8, 16'hFFFF}, 64'h0, "opcode 3");
      wait_all(10_000, done);
      expect_reg(ADDR_STATUS, 32'h8, 32'h0000_1F09, "STATUS after opcode 3");
      expect_reg(ADDR_PERF, 32'h0, 32'hFFFF_0000, "PERF after opcode 3");
      write_reg(ADDR_STATUS, 32'h0);
      expect_reg(ADDR_STATUS, 32'h8, 32'h8, "STATUS.bad_opcode after a write of 0");
      write_reg(ADDR_STATUS, 32'h8);
      expect_reg(ADDR_STATUS, 32'h0, 32'h8, "STATUS.bad_opcode after a write of 1");
      issue({4'd0, 8'd10, 4'd8, 16'h00FF}, 64'h0, "opcode 0");
      wait_all(10_000, done);
      expect_reg(ADDR_STATUS, 32'h8, 32'h0000_1F09, "STATUS after opcode 0");
      write_reg(ADDR_STATUS, 32'h8);
    end
  endtask

  // ORDERING
  task automatic run_ordering();
    bit          ok;
    int          fast;
    longint      start;
    longint      last_edge;
    longint      valid_edge;
    logic [31:0] data;
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    bit          dropped;
    bit          timed_out;
    int          entry;

    open_case(case_name, ok);
    if (!ok)
      return;
    prepare_case();
    fast = u_case.shortest_command();
    u_gram.gap_percent = 0;

    // command at word 1,000 of a set
    push_noise_set();
    wait_gram();
    start = u_gram.count;
    push_set();
    while (u_gram.count < start + 999)
      @(negedge clk);
    issue(u_case.cmds[fast], u_case.result_of(fast), "command at word 1000");
    wait_all(1_500_000, ok);
    if (u_sched.accept_edge > u_gram.last_edge)
      fail("the command at word 1000 was accepted after the set ended, so the case was not met");
    if (u_sched.result_edge <= u_gram.last_edge)
      fail("the result came before the last word of the open set");

    // command and first write of a set in the same cycle
    push_noise_set();
    wait_gram();
    @(posedge smp);
    u_gram.watch(cycle + 1);
    push_set();
    issue(u_case.cmds[fast], u_case.result_of(fast), "command with the first word of a set");
    wait_all(1_500_000, ok);
    if (u_gram.watch_edge != u_sched.accept_edge)
      fail($sformatf("the first word (edge %0d) and the command (edge %0d) did not meet, so the case was not met", u_gram.watch_edge, u_sched.accept_edge));

    // command in the cycle after the last word
    push_noise_set();
    wait_gram();
    push_set();
    while (!(gram_valid && gram_ready && gram_index[15]))
      reset_point();
    last_edge = cycle + 1;
    issue(u_case.cmds[fast], u_case.result_of(fast), "command in the cycle after the last word");
    wait_all(1_500_000, ok);
    if (u_sched.accept_edge != last_edge + 1)
      fail($sformatf("the command was accepted at edge %0d, not in the cycle after the last word (%0d)", u_sched.accept_edge, last_edge));

    // back-to-back sets with a command waiting
    push_noise_set();
    wait_gram();
    start = u_gram.count;
    push_set();
    for (int word = 0; word < 64; word++)
      u_gram.push({word == 63, 4'h0, 5'd0, 6'(word)}, {random_word(), random_word()});
    while (u_gram.count < start + 1500)
      @(negedge clk);
    issue(u_case.cmds[fast], u_case.result_of(fast), "command waiting while a second set follows");
    while (u_gram.count < start + GRAM_WORDS)
      @(negedge clk);
    last_edge = u_gram.last_edge;
    wait_all(1_500_000, ok);
    if (u_sched.accept_edge >= last_edge)
      fail("the command was not waiting when the first set ended, so the case was not met");
    wait_gram();
    push_set();
    wait_gram();

    // words in any order, some written twice
    begin
      int order [GRAM_WORDS];
      int swap;
      int pick;
      for (int word = 0; word < GRAM_WORDS; word++)
        order[word] = word;
      for (int word = GRAM_WORDS - 1; word > 0; word--) begin
        pick = roll(word + 1);
        swap = order[word];
        order[word] = order[pick];
        order[pick] = swap;
      end
      for (int n = 0; n < GRAM_WORDS; n++) begin
        if (roll(8) == 0)
          u_gram.push({1'b0, 4'h0, 11'(order[n])}, {random_word(), random_word()});
        u_gram.push({n == GRAM_WORDS - 1, 4'h0, 11'(order[n])}, u_case.gram[order[n]]);
      end
      wait_gram();
      issue(u_case.cmds[fast], u_case.result_of(fast), "set in shuffled order with rewritten words");
      wait_all(1_500_000, ok);
    end

    // configuration writes during a search take effect at the next command
    issue(u_case.cmds[fast], u_case.result_of(fast), "search with configuration writes");
    start = u_sched.accept_count;
    while (u_sched.accept_count == start)
      @(negedge clk);
    cycles(50);
    write_reg(ADDR_A_REG, u_case.regs[0] + 32'h1);
    write_reg(ADDR_NOISE, u_case.regs[1] + 32'h1);
    write_reg(ADDR_MOVE_LIMIT, 32'h1);
    for (int k = 0; k < 13; k++)
      write_reg(ADDR_MCS_THR + 16'(4 * k), 32'h0000_FFFF);
    expect_reg(ADDR_A_REG, u_case.regs[0] + 32'h1, 32'hFFFF_FFFF, "A_REG written during a search");
    if (u_sched.result_count != u_sched.accept_count - 1 || sch_res_valid)
      fail("the search ended before the configuration writes were answered, so the case was not met");
    wait_all(1_500_000, ok);
    write_config();
    check_status(fast, u_sched.result_edge - u_sched.accept_edge);

    // rate-table and results accesses wait for the end of the search
    entry = roll(TABLE_LINES);
    old_entry = u_case.rate_table[entry];
    new_entry = {~old_entry[31:16], old_entry[15:0]};
    issue(u_case.cmds[fast], u_case.result_of(fast), "search with held rate-table accesses");
    start = u_sched.accept_count;
    while (u_sched.accept_count == start)
      @(negedge clk);
    cycles(50);
    u_axi.read_start(table_address(entry));
    u_axi.write_start(table_address(entry), new_entry, 4'hF);
    valid_edge = 0;
    while (u_axi.rd_busy || u_axi.wr_busy) begin
      @(negedge clk);
      if (sch_res_valid && valid_edge == 0)
        valid_edge = cycle;
    end
    if (valid_edge == 0)
      valid_edge = u_sched.result_edge;
    u_axi.read_finish(data, read_resp, dropped, timed_out);
    u_axi.write_finish(write_resp, dropped, timed_out);
    if (u_axi.rd_r_edge + 8 < valid_edge || u_axi.wr_b_edge + 8 < valid_edge)
      fail($sformatf("a rate-table access was answered at edge %0d/%0d during the search (result at %0d)", u_axi.rd_r_edge, u_axi.wr_b_edge, valid_edge));
    if (read_resp != RESP_OKAY || write_resp != RESP_OKAY)
      fail("held rate-table accesses were not OKAY");
    if (u_axi.rd_ar_edge < ((u_axi.wr_aw_edge > u_axi.wr_w_edge) ? u_axi.wr_aw_edge : u_axi.wr_w_edge)) begin
      if (data != old_entry)
        fail($sformatf("held read before the write gave %08h, expected %08h", data, old_entry));
    end else if (data != new_entry) begin
      fail($sformatf("held read after the write gave %08h, expected %08h", data, new_entry));
    end
    wait_all(1_500_000, ok);
    expect_reg(table_address(entry), new_entry, 32'hFFFF_FFFF, "rate-table entry written during a search");
    write_reg(table_address(entry), old_entry);

    issue(u_case.cmds[fast], u_case.result_of(fast), "search with a held results read");
    start = u_sched.accept_count;
    while (u_sched.accept_count == start)
      @(negedge clk);
    cycles(50);
    u_axi.read_start(ADDR_RESULT);
    valid_edge = 0;
    while (u_axi.rd_busy) begin
      @(negedge clk);
      if (sch_res_valid && valid_edge == 0)
        valid_edge = cycle;
    end
    u_axi.read_finish(data, read_resp, dropped, timed_out);
    if (valid_edge == 0)
      valid_edge = u_sched.result_edge;
    if (read_resp != RESP_OKAY)
      fail("held results read was not OKAY");
    if (u_axi.rd_r_edge + 8 < valid_edge)
      fail($sformatf("a results read was answered at edge %0d during the search (result at %0d)", u_axi.rd_r_edge, valid_edge));
    if (data != u_case.entry_of(fast, 0)[31:0])
      fail($sformatf("held results read gave %08h, expected %08h", data, u_case.entry_of(fast, 0)[31:0]));
    wait_all(1_500_000, ok);
  endtask

  // RESETS
  localparam int T_GRAM = 1;
  localparam int T_GRAM_LAST = 2;
  localparam int T_CMD = 3;
  localparam int T_RES = 4;
  localparam int T_AW = 5;
  localparam int T_W = 6;
  localparam int T_B = 7;
  localparam int T_AR = 8;
  localparam int T_R = 9;
  localparam int T_GRAM_LATE = 10;   // reset one word before the last one of a set

  bit     traffic_stop = 1'b0;
  int     traffic_running = 0;
  bit     traffic_core = 1'b0;     // the scenario resets the core domain
  bit     traffic_axi = 1'b0;      // the scenario resets the AXI domain
  int     slverr_seen = 0;
  int     dropped_seen = 0;
  int     touched_entries [$];
  int     check_command = 0;
  longint config_write_edge [REG_LINES];   // handshake edge of the last OKAY write of each configuration register
  longint axi_release_edge = 0;

  function automatic bit handshake_high(input int target);
    case (target)
      T_GRAM:      return gram_valid && gram_ready;
      T_GRAM_LAST: return gram_valid && gram_ready && gram_index == {5'h10, LAST_WORD};
      T_GRAM_LATE: return gram_valid && gram_ready && gram_index == 16'h07FF;
      T_CMD:       return sch_cmd_valid && sch_cmd_ready;
      T_RES:       return sch_res_valid && sch_res_ready;
      T_AW:        return s_axi_awvalid && s_axi_awready;
      T_W:         return s_axi_wvalid && s_axi_wready;
      T_B:         return s_axi_bvalid && s_axi_bready;
      T_AR:        return s_axi_arvalid && s_axi_arready;
      T_R:         return s_axi_rvalid && s_axi_rready;
      default:     return 1'b1;
    endcase
  endfunction

  function automatic string target_name(input int target);
    case (target)
      T_GRAM:      return "gram";
      T_GRAM_LAST: return "last gram word";
      T_GRAM_LATE: return "second last gram word";
      T_CMD:       return "sch_cmd";
      T_RES:       return "sch_res";
      T_AW:        return "AW";
      T_W:         return "W";
      T_B:         return "B";
      T_AR:        return "AR";
      T_R:         return "R";
      default:     return "none";
    endcase
  endfunction

  // Value that a register read may return while a reset scenario runs
  function automatic bit register_value_ok(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] mask;
    if (address == ADDR_ID)
      return (data & 32'hFFFF_FFF0) == ID_UPPER && int'(data[3:0]) == lanes;
    for (int line = 0; line < REG_LINES; line++) begin
      if (config_address(line) == address) begin
        mask = config_mask(address);
        return (data & mask) == (u_case.regs[line] & mask) || (traffic_axi && (data & mask) == (config_reset(address) & mask));
      end
    end
    return 1'b1;
  endfunction

  task automatic traffic_reads(input bit memories);
    logic [15:0] address;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          dropped;
    bit          timed_out;
    int          choice;
    int          entry;
    traffic_running++;
    while (!traffic_stop) begin
      choice = roll(10);
      entry = roll(TABLE_LINES);
      if (memories && choice < 4)
        address = table_address(entry);
      else if (memories && choice < 6)
        address = ADDR_RESULT + 16'(4 * roll(32));
      else if (choice < 8)
        address = config_address(roll(REG_LINES));
      else
        address = ADDR_ID;
      u_axi.read_start(address);
      u_axi.read_finish(data, resp, dropped, timed_out);
      if (dropped) begin
        dropped_seen++;
        if (!traffic_axi)
          fail($sformatf("read of %04h dropped with no AXI reset", address));
      end else if (resp == RESP_SLVERR) begin
        slverr_seen++;
        if (!traffic_core || address < ADDR_RATE_TABLE)
          fail($sformatf("read of %04h answered SLVERR", address));
      end else if (resp != RESP_OKAY) begin
        fail($sformatf("read of %04h answered %0d", address, resp));
      end else if (address >= ADDR_RATE_TABLE && address < ADDR_RESULT) begin
        if (data[15:0] != u_case.rate_table[entry][15:0])
          fail($sformatf("rate-table entry %0d reads %08h", entry, data));
      end else if (!register_value_ok(address, data)) begin
        fail($sformatf("register %04h reads %08h", address, data));
      end
    end
    traffic_running--;
  endtask

  task automatic traffic_writes(input bit memories);
    logic [15:0] address;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          dropped;
    bit          timed_out;
    int          line;
    int          entry;
    traffic_running++;
    while (!traffic_stop) begin
      line = -1;
      if (memories && roll(2) == 0) begin
        entry = roll(TABLE_LINES);
        address = table_address(entry);
        data = {16'(random_word()), u_case.rate_table[entry][15:0]};
        touched_entries.push_back(entry);
      end else begin
        line = roll(REG_LINES);
        address = config_address(line);
        data = u_case.regs[line];
      end
      u_axi.write_start(address, data, 4'hF);
      u_axi.write_finish(resp, dropped, timed_out);
      if (line >= 0 && !dropped && resp == RESP_OKAY)
        config_write_edge[line] = (u_axi.wr_aw_edge > u_axi.wr_w_edge) ? u_axi.wr_aw_edge : u_axi.wr_w_edge;
      if (dropped) begin
        dropped_seen++;
        if (!traffic_axi)
          fail($sformatf("write to %04h dropped with no AXI reset", address));
      end else if (resp == RESP_SLVERR) begin
        slverr_seen++;
        if (!traffic_core || address < ADDR_RATE_TABLE)
          fail($sformatf("write to %04h answered SLVERR", address));
      end else if (resp != RESP_OKAY) begin
        fail($sformatf("write to %04h answered %0d", address, resp));
      end
    end
    traffic_running--;
  endtask

  task automatic start_traffic(input bit memories);
    traffic_stop = 1'b0;
    fork
      traffic_reads(memories);
      traffic_writes(memories);
    join_none
    #0;
  endtask

  task automatic stop_traffic();
    longint waited;
    traffic_stop = 1'b1;
    waited = 0;
    while (traffic_running > 0 && waited < 2_000_000) begin
      @(negedge clk);
      waited++;
    end
    if (traffic_running > 0)
      fail("background AXI traffic did not finish");
  endtask

  // Entries that background writes touched hold either value; the case value goes back.
  task automatic restore_entries();
    logic [31:0] data;
    int          entry;
    while (touched_entries.size() > 0) begin
      entry = touched_entries.pop_front();
      read_reg(table_address(entry), data);
      if (data[15:0] != u_case.rate_table[entry][15:0])
        fail($sformatf("rate-table entry %0d reads %08h after the reset", entry, data));
      write_reg(table_address(entry), u_case.rate_table[entry]);
    end
  endtask

  // A configuration write presented before an AXI reset may be accepted after the release, and
  // then it holds.
  function automatic bit written_after_axi_reset(input int line);
    return config_write_edge[line] >= axi_release_edge;
  endfunction

  // An A_REG read that waits through the end of a reset
  longint probe_edge = 0;

  task automatic probe_register(input string label, input logic [31:0] expected);
    fork
      begin
        logic [31:0] data;
        logic [1:0]  resp;
        bit          dropped;
        bit          timed_out;
        u_axi.read_start(ADDR_A_REG);
        probe_edge = cycle + 1;
        u_axi.read_finish(data, resp, dropped, timed_out);
        if (dropped || resp != RESP_OKAY)
          fail($sformatf("%s: A_REG read after the reset answered %0d", label, resp));
        else if (data != expected && !(traffic_axi && written_after_axi_reset(0) && config_write_edge[0] <= u_axi.rd_ar_edge
                                        && data == u_case.regs[0]))
          fail($sformatf("%s: A_REG read after the reset gave %08h, expected %08h", label, data, expected));
      end
    join_none
    #0;
  endtask

  task automatic find_handshake(input int target, input int offset, output bit found);
    int skip;
    skip = (target == T_GRAM || (target >= T_AW && target <= T_R)) ? roll(4) : 0;
    found = 1'b0;
    for (int n = 0; n < 20_000 && !found; n++) begin
      reset_point();
      if (handshake_high(target) && (offset < 0 || axi_phase == offset[0])) begin
        if (skip == 0)
          found = 1'b1;
        else
          skip--;
      end
    end
  endtask

  // One reset scenario: arm a transfer, reset inside its cycle, then check what survives,
  // the probes held through the reset, and a full set and command.
  task automatic reset_scenario(input string label, input bit core, input bit axi, input int target, input int offset,
                                input int core_length, input int axi_length, input int pulse_at, input bit random_start);
    bit     found;
    bit     ok;
    bit     set_pushed;
    bit     gram_waiting;
    bit     set_complete = 1'b0;
    longint reset_edge;
    longint probe_limit;
    longint core_release;
    longint axi_release;
    longint duration;
    int     span;
    int     mode;

    $display("reset scenario %s: core %0d, AXI %0d, AXI pulse %0d, on %s in phase %0d", label, core, axi,
             pulse_at >= 0, target_name(target), offset);
    traffic_core = core;
    traffic_axi = axi || pulse_at >= 0;
    set_pushed = 1'b0;

    // ARM
    mode = random_start ? roll(3) : -1;
    if (mode == 0) begin
      issue(u_case.cmds[check_command], u_case.result_of(check_command), {label, ": search running at the reset"});
      for (int n = 0; n < 40; n++)
        u_gram.push({1'b0, 4'h0, 11'(roll(GRAM_WORDS))}, {random_word(), random_word()});
    end else if (mode == 1) begin
      for (int n = 0; n < 40; n++)
        u_gram.push({1'b0, 4'h0, 11'(roll(GRAM_WORDS))}, {random_word(), random_word()});
      issue(u_case.cmds[check_command], u_case.result_of(check_command), {label, ": command waiting at the reset"});
    end
    case (target)
      T_GRAM: begin
        for (int n = 0; n < 300; n++)
          u_gram.push({1'b0, 4'h0, 11'(roll(GRAM_WORDS))}, {random_word(), random_word()});
      end
      T_GRAM_LAST, T_GRAM_LATE: begin
        u_gram.gap_percent = 0;
        push_noise_set();
        push_set();
        set_pushed = 1'b1;
      end
      // single handshakes are placed in the cycle of the wanted clk_axi phase
      T_CMD: begin
        reset_point();
        while (axi_phase == offset[0])
          reset_point();
        issue(u_case.cmds[check_command], u_case.result_of(check_command), {label, ": command at the reset"});
      end
      T_RES: begin
        u_sched.hold_ready = 1'b1;
        issue(u_case.cmds[check_command], u_case.result_of(check_command), {label, ": result at the reset"});
        while (!sch_res_valid)
          @(negedge clk);
        cycles(roll(4));
        reset_point();
        while (axi_phase == offset[0])
          reset_point();
        u_sched.ready_percent = 100;
        u_sched.hold_ready = 1'b0;
      end
      default: begin
      end
    endcase
    start_traffic(target >= T_AW && mode != 0 && mode != 1);

    // RESET INSIDE THE HANDSHAKE CYCLE
    find_handshake(target, (target == T_GRAM_LAST || target == T_GRAM_LATE) ? -1 : offset, found);
    if (!found)
      fail($sformatf("%s: the %s handshake never came (gram %0d/%0d, cmd %0d/%0d, res %0d/%0d, %0d results due)", label,
                     target_name(target), gram_valid, gram_ready, sch_cmd_valid, sch_cmd_ready, sch_res_valid,
                     sch_res_ready, expected_results.size()));
    traffic_stop = 1'b1;
    reset_edge = cycle + 1;
    if (core)
      rst_n = 1'b0;
    if (axi)
      axi_rst_n = 1'b0;
    count_held();
    u_gram.watch(64'h7FFF_FFFF_FFFF_FFFF);
    u_sched.watch(64'h7FFF_FFFF_FFFF_FFFF);
    u_axi.watch(64'h7FFF_FFFF_FFFF_FFFF);
    // The set that is being ended keeps flowing, so that its last word meets the reset's first cycles.
    if (core && target != T_GRAM_LATE)
      u_gram.flush();

    // RELEASE, WITH PROBES
    // The probes go out once the logic behind each port is in reset (third core edge, sixth
    // for the slower AXI domain), because a transfer taken while the reset is still being
    // entered is legally discarded.
    span = core ? core_length : 0;
    if (axi && axi_length > span)
      span = axi_length;
    if (pulse_at >= 0 && pulse_at + axi_length > span)
      span = pulse_at + axi_length;
    if (span < 6)
      span = 6;
    core_release = 0;
    axi_release = 0;
    axi_release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    gram_waiting = 1'b0;
    for (int n = 1; n <= span; n++) begin
      reset_point();
      if (core && n == core_length) begin
        rst_n = 1'b1;
        core_release = cycle + 1;
        u_gram.watch(core_release);
        u_sched.watch(core_release);
        if (axi_rst_n)
          u_axi.watch(core_release);
      end
      if (pulse_at >= 0 && n == pulse_at)
        axi_rst_n = 1'b0;
      if ((axi && n == axi_length) || (pulse_at >= 0 && n == pulse_at + axi_length)) begin
        axi_rst_n = 1'b1;
        axi_release = cycle + 1;
        axi_release_edge = axi_release;
        if (rst_n)
          u_axi.watch(axi_release);
      end
      if (n == 3) begin
        if (core && target != T_GRAM_LAST && target != T_GRAM_LATE) begin
          push_set();
          set_pushed = 1'b1;
        end
        set_complete = u_gram.last_index == {5'h10, LAST_WORD} && u_gram.last_edge <= reset_edge + 2;
        if (traffic_axi)
          issue({OP_EVALUATE, 8'd0, 4'd0, 16'h0}, 64'h0, {label, ": empty pool after the reset"});
        else if (target != T_GRAM_LATE || set_complete)
          issue(u_case.cmds[check_command], u_case.result_of(check_command), {label, ": command after the reset"});
      end
      if (n == 6)
        probe_register(label, traffic_axi ? RESET_A_REG : u_case.regs[0]);
    end
    gram_waiting = core && target != T_GRAM_LAST && target != T_GRAM_LATE;
    cycles(6);
    if (core)
      discard_held();

    // FIRST ACCESSES AFTER THE RESET
    cycles(24);
    if (target == T_GRAM_LATE)
      $display("%s: the last word of the set was taken %0d cycles after the reset was asserted", label,
               u_gram.last_edge - reset_edge);
    if (target == T_GRAM_LATE && !set_complete) begin
      wait_gram();
      push_set();
      wait_gram();
      issue(u_case.cmds[check_command], u_case.result_of(check_command), {label, ": command after the set was written again"});
    end
    if (core && gram_waiting && !(u_gram.watch_hit && u_gram.watch_edge <= core_release + 6))
      fail($sformatf("%s: the Gram word waiting since the reset was not taken by edge %0d", label, core_release + 6));
    if (core && !traffic_axi && (target != T_GRAM_LATE || set_complete) && !(u_sched.watch_hit && u_sched.watch_edge <= core_release + 6))
      fail($sformatf("%s: the command waiting since the reset was not taken by edge %0d", label, core_release + 6));
    // Readies rise one clk_axi cycle after the later domain leaves reset, and the probe
    // needs up to two clk_axi cycles of its own once presented, plus its random delay.
    probe_limit = (axi_release > core_release ? axi_release : core_release) + 10;
    if (probe_edge + 6 + 2 * u_axi.max_delay > probe_limit)
      probe_limit = probe_edge + 6 + 2 * u_axi.max_delay;
    if (!(u_axi.watch_hit && u_axi.watch_edge <= probe_limit))
      fail($sformatf("%s: the AXI read presented at edge %0d was not taken by edge %0d (released at %0d and %0d, taken %0d at %0d)",
                     label, probe_edge, probe_limit, core_release, axi_release, u_axi.watch_hit, u_axi.watch_edge));
    stop_traffic();

    // STATE KEPT AND STATE CLEARED
    if (traffic_axi) begin
      if (!set_pushed)
        push_set();
      wait_all(1_500_000, ok);
      for (int line = 0; line < REG_LINES; line++)
        expect_reg(config_address(line), written_after_axi_reset(line) ? u_case.regs[line] : config_reset(config_address(line)),
                   config_mask(config_address(line)), {label, ": register after the AXI reset"});
      write_config();
      wait_gram();
      run_command(check_command, 1'b1, duration);
    end else begin
      wait_gram();
      wait_all(1_500_000, ok);
      check_status(check_command, u_sched.result_edge - u_sched.accept_edge);
    end
    restore_entries();
    u_sched.ready_percent = 100;
    u_gram.gap_percent = 5;
  endtask

  // A search holds rate-table and results accesses; a core reset then answers
  // the accepted ones with SLVERR and leaves the table as it was.
  task automatic held_access_scenario(input string label, input bit results_read, input bit with_write);
    int          search;
    int          entry;
    longint      start;
    longint      duration;
    longint      reset_edge;
    logic [15:0] read_address;
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    logic [31:0] data;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    bit          read_dropped;
    bit          write_dropped;
    bit          timed_out;
    bit          written;
    longint      write_edge;

    $display("reset scenario %s: core reset with held accesses to %04h", label, results_read ? ADDR_RESULT : ADDR_RATE_TABLE);
    search = u_case.shortest_command();
    entry = roll(TABLE_LINES);
    old_entry = u_case.rate_table[entry];
    new_entry = {~old_entry[31:16], old_entry[15:0]};
    read_address = results_read ? ADDR_RESULT + 16'(4 * roll(32)) : table_address(entry);
    issue(u_case.cmds[search], u_case.result_of(search), {label, ": search cut by a core reset"});
    start = u_sched.accept_count;
    while (u_sched.accept_count == start)
      @(negedge clk);
    cycles(20);
    u_axi.read_start(read_address);
    if (with_write)
      u_axi.write_start(table_address(entry), new_entry, 4'hF);
    cycles(20 + roll(200));
    if (sch_res_valid || u_sched.result_count == u_sched.accept_count)
      fail({label, ": the search ended before the reset, so the case was not met"});
    reset_point();
    rst_n = 1'b0;
    reset_edge = cycle + 1;
    count_held();
    cycles(2 + roll(5));
    reset_point();
    rst_n = 1'b1;
    u_axi.read_finish(data, read_resp, read_dropped, timed_out);
    if (with_write)
      u_axi.write_finish(write_resp, write_dropped, timed_out);
    cycles(6);
    discard_held();

    write_edge = (u_axi.wr_aw_edge > u_axi.wr_w_edge) ? u_axi.wr_aw_edge : u_axi.wr_w_edge;
    written = 1'b0;
    $display("%s: reset at edge %0d, read taken at %0d and answered %0d", label, reset_edge, u_axi.rd_ar_edge,
             read_resp);
    if (with_write) begin
      $display("%s: write taken at %0d and answered %0d", label, write_edge, write_resp);
      if (!write_dropped && write_edge <= reset_edge + 2) begin
        if (write_resp != RESP_SLVERR)
          fail($sformatf("%s: write accepted before the core reset answered %0d, expected SLVERR", label, write_resp));
        else
          slverr_seen++;
      end else if (write_resp != RESP_OKAY) begin
        fail($sformatf("%s: write accepted after the core reset answered %0d", label, write_resp));
      end else begin
        written = 1'b1;
      end
    end
    if (!read_dropped && u_axi.rd_ar_edge <= reset_edge + 2) begin
      if (read_resp != RESP_SLVERR)
        fail($sformatf("%s: read accepted before the core reset answered %0d, expected SLVERR", label, read_resp));
      else
        slverr_seen++;
    end else if (read_resp != RESP_OKAY) begin
      fail($sformatf("%s: read accepted after the core reset answered %0d", label, read_resp));
    end else if (!results_read && data != ((written && write_edge <= u_axi.rd_ar_edge) ? new_entry : old_entry)) begin
      fail($sformatf("%s: rate-table read after the reset gave %08h", label, data));
    end
    expect_reg(table_address(entry), written ? new_entry : old_entry, 32'hFFFF_FFFF, {label, ": entry after the reset"});
    write_reg(table_address(entry), old_entry);

    push_set();
    wait_gram();
    run_command(check_command, 1'b1, duration);
  endtask

  task automatic open_reset_case(output bit ok);
    open_case(case_name, ok);
    if (!ok)
      return;
    read_lanes();
    prepare_case();
    check_command = u_case.shortest_command();
    u_gram.gap_percent = 5;
    u_axi.max_delay = 2;
    u_axi.bready_percent = 60;
    u_axi.rready_percent = 60;
  endtask

  task automatic run_reset_core();
    bit ok;
    int edges;
    int targets [] = '{T_GRAM, T_GRAM_LAST, T_GRAM_LATE, T_CMD, T_RES, T_AW, T_AW, T_W, T_B, T_AR, T_AR, T_R};
    open_reset_case(ok);
    if (!ok)
      return;
    // Two to eight edges low, so the shortest stands for a 3 ns reset whose first edge resolves high.
    foreach (targets[i]) begin
      edges = 2 + roll(7);
      reset_scenario($sformatf("core %0d, %s", i, core_reset_form(edges)), 1'b1, 1'b0, targets[i], i % 2, edges, 0, -1,
                     1'b0);
    end
    held_access_scenario("core held table", 1'b0, 1'b1);
    held_access_scenario("core held results", 1'b1, 1'b1);
    held_access_scenario("core held table read", 1'b0, 1'b0);
    $display("%0d accesses answered SLVERR", slverr_seen);
    if (slverr_seen == 0)
      fail("no access was answered with SLVERR, so the core-reset rule for accepted accesses went unchecked");
  endtask

  task automatic run_reset_axi();
    bit ok;
    int targets [] = '{T_GRAM, T_CMD, T_RES, T_AW, T_AW, T_W, T_B, T_AR, T_AR, T_R};
    open_reset_case(ok);
    if (!ok)
      return;
    foreach (targets[i])
      reset_scenario($sformatf("AXI %0d", i), 1'b0, 1'b1, targets[i], i % 2, 0, 4 + roll(9), -1, 1'b0);
    $display("%0d accesses dropped", dropped_seen);
    if (dropped_seen == 0)
      fail("no access was dropped, so the AXI-reset rule for accesses in progress went unchecked");
  endtask

  task automatic run_reset_short();
    bit ok;
    int channels [] = '{T_AW, T_W, T_B, T_AR, T_R};
    open_reset_case(ok);
    if (!ok)
      return;
    // Each core reset runs in both forms of a 3 ns pulse, since two and three edges meet clk_axi differently.
    for (int offset = 0; offset < 2; offset++) begin
      for (int edges = 2; edges <= 3; edges++)
        reset_scenario($sformatf("shortest core, %s, phase %0d", core_reset_form(edges), offset), 1'b1, 1'b0,
                       channels[roll(5)], offset, edges, 0, -1, 1'b1);
      reset_scenario($sformatf("shortest AXI, phase %0d", offset), 1'b0, 1'b1, channels[roll(5)], offset, 0, 4, -1, 1'b1);
      for (int edges = 2; edges <= 3; edges++)
        reset_scenario($sformatf("shortest both, %s, phase %0d", core_reset_form(edges), offset), 1'b1, 1'b1,
                       channels[roll(5)], offset, edges, 4, -1, 1'b1);
    end
    reset_scenario("AXI pulse inside a core reset", 1'b1, 1'b0, channels[roll(5)], roll(2), 16, 4, 5, 1'b1);
  endtask

  // PORT TRACE
  // +trace prints the ports in the cycle before each clk edge around the resets of the port tests.
  bit     trace = 1'b0;
  longint trace_until = 0;

  task automatic trace_window(input int edges);
    trace_until = cycle + edges;
  endtask

  always @(posedge smp) begin
    if (trace && cycle + 1 <= trace_until)
      $display("TRACE edge %0d: rst_n %0d axi_rst_n %0d axi_phase %0d | gram %0d/%0d %04h | cmd %0d/%0d | res %0d/%0d | aw %0d/%0d w %0d/%0d b %0d/%0d %0d | ar %0d/%0d r %0d/%0d %0d %08h",
               cycle + 1, rst_n, axi_rst_n, axi_phase, gram_valid, gram_ready, gram_index, sch_cmd_valid,
               sch_cmd_ready, sch_res_valid, sch_res_ready, s_axi_awvalid, s_axi_awready, s_axi_wvalid,
               s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_rvalid,
               s_axi_rready, s_axi_rresp, s_axi_rdata);
  end

  // PORTS AT THE SHORTEST RESETS
  // Edges are counted from the first edge of the domain's clock that samples the reset low. The
  // monitor holds every ready and valid of the domain low from the second of them until one cycle
  // after the logic behind the port leaves reset; these scenarios add what each port must do then.

  // A set written again from the first edge with rst_n high after a core reset at the minimum length. Its first
  // word must wait until gram_ready opens again. A word taken earlier can still land in its bank, so the window
  // check catches it and the group's result may not.
  task automatic gram_after_reset(input int edges);
    longint first_low;
    longint release_edge;
    longint first_edge;
    bit     ok;

    $display("reset ports: Gram set written again from the first edge after %s", core_reset_form(edges));
    for (int word = 0; word < 64; word++)
      u_gram.push({word == 63, 4'h0, 5'd0, 6'(word)}, {random_word(), random_word()});
    wait_gram();
    cycles(4);

    trace_window(20);
    enter_core_reset(edges, first_low);
    u_gram.watch(first_low);
    push_set();
    release_core_reset(release_edge);
    wait_gram();

    first_edge = u_gram.watch_edge;
    $display("reset ports: rst_n low at edges %0d to %0d, first word of the set offered at edge %0d and taken at edge %0d",
             first_low, release_edge - 1, release_edge, first_edge);
    if (first_edge < release_edge + 4)
      fail($sformatf("the first word of the set was taken at edge %0d, but gram_ready must be low from edge %0d to edge %0d",
                     first_edge, first_low + 2, release_edge + 3));
    else if (first_edge > release_edge + 6)
      fail($sformatf("the first word of the set, valid since the release, was not taken by edge %0d (taken at %0d)",
                     release_edge + 6, first_edge));
    issue(u_case.cmds[0], u_case.result_of(0), $sformatf("EVALUATE of every station after the set was written again after %s",
                                                         core_reset_form(edges)));
    wait_all(1_500_000, ok);
  endtask

  // A result that waits through a core reset at the minimum length, with sch_res_ready high and the next command
  // offered from the first edge with rst_n high. The reset discards the command, so the result must not be offered
  // again.
  task automatic result_through_reset(input int edges);
    longint first_low;
    longint release_edge;
    longint taken;
    longint accepted;
    bit     ok;

    $display("reset ports: result waiting through %s, sch_res_ready high from the release", core_reset_form(edges));
    u_sched.hold_ready = 1'b1;
    issue(u_case.cmds[2], u_case.result_of(2), "SEARCH whose waiting result a core reset discards");
    while (!sch_res_valid)
      @(negedge clk);
    cycles(3);
    taken = u_sched.result_count;
    accepted = u_sched.accept_count;

    trace_window(20);
    enter_core_reset(edges, first_low);
    u_sched.ready_percent = 100;
    u_sched.hold_ready = 1'b0;
    issue(u_case.cmds[2], u_case.result_of(2), $sformatf("SEARCH offered at the release of %s", core_reset_form(edges)));
    release_core_reset(release_edge);
    for (int n = 0; n < 12; n++) begin
      @(posedge smp);
      if (sch_res_valid)
        fail($sformatf("sch_res_valid is high at edge %0d after a core reset with rst_n low at edges %0d to %0d (ready %0d)",
                       cycle + 1, first_low, release_edge - 1, sch_res_ready));
    end
    if (u_sched.result_count != taken)
      fail($sformatf("%0d results were taken after the core reset, for a command that it discarded (last at edge %0d)",
                     u_sched.result_count - taken, u_sched.result_edge));
    else begin
      discarded++;
      void'(expected_results.pop_front());
      void'(expected_labels.pop_front());
      results_checked++;
    end
    $display("reset ports: rst_n low at edges %0d to %0d, command offered at edge %0d and taken at edge %0d", first_low,
             release_edge - 1, release_edge, u_sched.accept_edge);
    if (u_sched.accept_count != accepted + 1)
      fail("the command offered at the release was not taken within 12 cycles");
    else if (u_sched.accept_edge < release_edge + 4 || u_sched.accept_edge > release_edge + 6)
      fail($sformatf("the command offered at the release was taken at edge %0d, outside edges %0d to %0d",
                     u_sched.accept_edge, release_edge + 4, release_edge + 6));
    wait_all(1_500_000, ok);
  endtask

  // B and R beats that wait through an AXI reset of the given length in clk cycles, with bready and
  // rready high from the release on. The reset drops both accesses, so neither beat may be offered
  // after it. Four cycles low hold two clk_axi edges. Two cycles from a clk_axi edge hold one, which
  // stands for a 4 ns pulse whose edges both resolve high.
  task automatic beats_through_axi_reset(input bit on_axi_edge, input int length);
    logic [31:0] data;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    bit          write_dropped;
    bit          read_dropped;
    bit          timed_out;
    longint      b_count;
    longint      r_count;
    longint      first_edge;
    longint      release_edge;
    longint      waited;

    if (on_axi_edge)
      $display("reset ports: B and R beats waiting through an AXI reset of %0d clk cycles that starts at a clk_axi edge", length);
    else
      $display("reset ports: B and R beats waiting through an AXI reset of %0d clk cycles that starts one clk cycle before a clk_axi edge", length);
    u_axi.bready_percent = 0;
    u_axi.rready_percent = 0;
    u_axi.write_start(ADDR_A_REG, u_case.regs[0] ^ 32'h0000_0100, 4'hF);
    u_axi.read_start(ADDR_NOISE);
    waited = 0;
    while (!(s_axi_bvalid && s_axi_rvalid) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!(s_axi_bvalid && s_axi_rvalid))
      fail("the B and R beats never waited together, so the case was not met");
    cycles(4);

    reset_point();
    while (axi_phase != on_axi_edge)
      reset_point();
    axi_rst_n = 1'b0;
    first_edge = cycle + (on_axi_edge ? 1 : 2);
    b_count = u_axi.b_count;
    r_count = u_axi.r_count;
    trace_window(24);
    for (int n = 1; n <= length; n++) begin
      reset_point();
      if (n == 2) begin
        u_axi.bready_percent = 100;
        u_axi.rready_percent = 100;
      end
    end
    axi_rst_n = 1'b1;
    release_edge = cycle + 1;
    $display("reset ports: axi_rst_n low from 0.3 ns before edge %0d to 0.3 ns before edge %0d, first clk_axi edge %0d",
             release_edge - length, release_edge, first_edge);

    u_axi.write_finish(write_resp, write_dropped, timed_out);
    u_axi.read_finish(data, read_resp, read_dropped, timed_out);
    if (!write_dropped)
      fail($sformatf("the waiting B beat was taken at edge %0d, after the AXI reset (first clk_axi edge %0d low), with response %0d",
                     u_axi.wr_b_edge, first_edge, write_resp));
    if (!read_dropped)
      fail($sformatf("the waiting R beat was taken at edge %0d, after the AXI reset (first clk_axi edge %0d low), with %08h and response %0d",
                     u_axi.rd_r_edge, first_edge, data, read_resp));

    // first accesses, presented as the reset ends
    u_axi.write_start(ADDR_A_REG, u_case.regs[0], 4'hF);
    u_axi.read_start(ADDR_NOISE);
    while (cycle + 1 <= first_edge + 10) begin
      @(posedge smp);
      if (axi_phase && cycle + 1 >= first_edge + 4 && (s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("bvalid %0d, rvalid %0d at clk_axi edge %0d after the AXI reset", s_axi_bvalid, s_axi_rvalid,
                       cycle + 1));
    end
    if (u_axi.b_count != b_count || u_axi.r_count != r_count)
      fail($sformatf("%0d B and %0d R beats were taken from the AXI reset to clk_axi edge %0d", u_axi.b_count - b_count,
                     u_axi.r_count - r_count, first_edge + 10));
    u_axi.write_finish(write_resp, write_dropped, timed_out);
    u_axi.read_finish(data, read_resp, read_dropped, timed_out);
    $display("reset ports: first write after the reset taken at edge %0d, first read at edge %0d", u_axi.wr_aw_edge,
             u_axi.rd_ar_edge);
    if (write_resp != RESP_OKAY || write_dropped)
      fail($sformatf("the first write after the AXI reset answered %0d (dropped %0d)", write_resp, write_dropped));
    if (read_resp != RESP_OKAY || read_dropped || data != RESET_NOISE)
      fail($sformatf("the first read of NOISE after the AXI reset gave %08h, response %0d (dropped %0d)", data, read_resp,
                     read_dropped));
    if (u_axi.rd_ar_edge > release_edge + 10)
      fail($sformatf("the first read after the AXI reset was taken at edge %0d, later than edge %0d", u_axi.rd_ar_edge,
                     release_edge + 10));
    write_config();
  endtask

  // A core reset that the first stage samples at one clk edge only, which ends no clk_axi cycle,
  // stands for a 2 ns pulse whose edges both resolve high, shorter than the minimum length. A
  // rate-table write accepted at the clk_axi edge just before it must be answered SLVERR, and a
  // command offered from the cycle after the release must be taken once the port opens and
  // answered. With busy set, a result also waits through the reset, with the result port open from
  // the release.
  task automatic once_sampled_reset(input int trial, input bit busy);
    int          entry;
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          dropped;
    bit          timed_out;
    bit          found;
    bit          aw_now;
    bit          w_now;
    bit          ok;
    longint      accept_edge;
    longint      reset_edge;
    longint      taken;
    longint      accepted;

    if (busy) begin
      u_sched.hold_ready = 1'b1;
      issue(u_case.cmds[2], u_case.result_of(2), "SEARCH whose waiting result a once-sampled core reset discards");
      while (!sch_res_valid)
        @(negedge clk);
      cycles(3);
    end
    taken = u_sched.result_count;
    accepted = u_sched.accept_count;

    entry = roll(TABLE_LINES);
    old_entry = u_case.rate_table[entry];
    new_entry = {~old_entry[31:16], old_entry[15:0]};
    u_axi.write_start(table_address(entry), new_entry, 4'hF);
    found = 1'b0;
    for (int n = 0; n < 64 && !found; n++) begin
      reset_point();
      aw_now = s_axi_awvalid && s_axi_awready;
      w_now = s_axi_wvalid && s_axi_wready;
      found = axi_phase && (aw_now || w_now) && (aw_now || u_axi.wr_aw_done) && (w_now || u_axi.wr_w_done);
    end
    if (!found) begin
      fail($sformatf("once-sampled reset %0d: the rate-table write was never accepted", trial));
      u_axi.write_finish(resp, dropped, timed_out);
      return;
    end
    accept_edge = cycle + 1;

    reset_point();
    if (axi_phase)
      fail("the clk edge after a clk_axi edge ends a clk_axi cycle, so the case was not met");
    rst_n = 1'b0;
    reset_edge = cycle + 1;
    trace_window(16);
    reset_point();
    rst_n = 1'b1;
    u_sched.ready_percent = 100;
    u_sched.hold_ready = 1'b0;
    issue(u_case.cmds[2], u_case.result_of(2), "SEARCH offered at the release of a once-sampled core reset");
    u_axi.write_finish(resp, dropped, timed_out);
    $display("reset ports: once-sampled core reset %0d at edge %0d; write of entry %0d taken at edges %0d (AW) and %0d (W), answered %0d at edge %0d",
             trial, reset_edge, entry, u_axi.wr_aw_edge, u_axi.wr_w_edge, resp, u_axi.wr_b_edge);
    if (u_axi.wr_aw_edge != accept_edge || u_axi.wr_w_edge != accept_edge)
      $display("reset ports: AW and W were taken at different clk_axi edges, the later one at edge %0d", accept_edge);
    if (dropped || timed_out)
      fail($sformatf("once-sampled reset %0d: the rate-table write was dropped or not answered", trial));
    else if (resp != RESP_SLVERR)
      fail($sformatf("once-sampled reset %0d: the rate-table write taken at edge %0d, one clk edge before a core reset sampled at edge %0d only, answered %0d, expected SLVERR",
                     trial, accept_edge, reset_edge, resp));

    // The discarded result stays away, and the next command is taken once the port opens.
    while (cycle < reset_edge + 12)
      @(negedge clk);
    if (busy && u_sched.result_count != taken) begin
      fail($sformatf("once-sampled reset %0d: a result was taken at edge %0d, after a core reset that discarded its command",
                     trial, u_sched.result_edge));
    end else if (busy) begin
      discarded++;
      void'(expected_results.pop_front());
      void'(expected_labels.pop_front());
      results_checked++;
    end
    if (u_sched.accept_count != accepted + 1)
      fail($sformatf("once-sampled reset %0d: the command offered at the release was not taken by edge %0d", trial,
                     reset_edge + 12));
    else if (u_sched.accept_edge < reset_edge + 5)
      fail($sformatf("once-sampled reset %0d: the command offered at the release was taken at edge %0d, while the core was in reset (sampled at edge %0d)",
                     trial, u_sched.accept_edge, reset_edge));
    wait_all(50_000, ok);

    // A lost command is reported once, and the next trial starts clean.
    if (!ok) begin
      results_checked += expected_results.size();
      expected_results.delete();
      expected_labels.delete();
    end

    read_reg(table_address(entry), data);
    if (data != old_entry && data != new_entry)
      fail($sformatf("once-sampled reset %0d: entry %0d reads %08h, neither %08h nor %08h", trial, entry, data, old_entry,
                     new_entry));
    write_reg(table_address(entry), old_entry);
  endtask

  // A command and the first word of a Gram set offered together at the first edge with rst_n high after a core
  // reset at the minimum length. Both must wait until the ports open, and the word then opens a set whose other
  // words come about 40 cycles later. The command must wait for the set's last word, and so must the EVALUATE of
  // every station queued behind it. A noise set over every norm word goes first, so a search of a partial set fails.
  task automatic offers_at_release(input int edges);
    longint first_low;
    longint release_edge;
    longint command_edge;
    longint word_edge;
    longint last_edge;
    longint first_result_edge;
    longint next_accept_edge;
    longint results_before;
    longint accepts_before;
    longint waited;
    string  form;

    form = core_reset_form(edges);
    $display("reset ports: EVALUATE and first Gram word offered at the first edge after %s", form);
    push_noise_set();
    wait_gram();
    wait_command_ready({"offers at the release of ", form});
    cycles(4);
    results_before = u_sched.result_count;
    accepts_before = u_sched.accept_count;
    first_result_edge = 0;
    next_accept_edge = 0;

    // OFFERS AT THE RELEASE
    trace_window(20);
    enter_core_reset(edges, first_low);
    u_sched.watch(first_low);
    u_gram.watch(first_low);
    issue(u_case.cmds[1], u_case.result_of(1), $sformatf("EVALUATE of stations 0 to 7 offered at the release of %s", form));
    u_gram.push({5'h0, 11'h0}, u_case.gram[0]);
    release_core_reset(release_edge);

    // REST OF THE SET AND THE NEXT COMMAND
    waited = 0;
    while (u_sched.result_count < results_before + 2 && waited < 100_000) begin
      reset_point();
      waited++;
      if (cycle + 1 == release_edge + 6)
        issue(u_case.cmds[0], u_case.result_of(0), $sformatf("EVALUATE of every station offered after %s", form));
      if (cycle + 1 == release_edge + 40)
        push_set(1);
      if (first_result_edge == 0 && u_sched.result_count > results_before)
        first_result_edge = u_sched.result_edge;
      if (next_accept_edge == 0 && u_sched.accept_count >= accepts_before + 2)
        next_accept_edge = u_sched.accept_edge;
    end
    wait_gram();

    command_edge = u_sched.watch_hit ? u_sched.watch_edge : 0;
    word_edge = u_gram.watch_hit ? u_gram.watch_edge : 0;
    last_edge = u_gram.last_edge;
    $display("reset ports: rst_n low at edges %0d to %0d; EVALUATE and first word offered at edge %0d, taken at edges %0d and %0d",
             first_low, release_edge - 1, release_edge, command_edge, word_edge);
    $display("reset ports: last word of the set at edge %0d, first result at edge %0d, EVALUATE of every station taken at edge %0d, its result at edge %0d",
             last_edge, first_result_edge, next_accept_edge, u_sched.result_edge);

    // CHECKS
    if (!u_sched.watch_hit || command_edge > release_edge + 6)
      fail($sformatf("the EVALUATE offered at edge %0d after %s was not taken by edge %0d", release_edge, form,
                     release_edge + 6));
    else if (command_edge < release_edge + 4)
      fail($sformatf("the EVALUATE offered at edge %0d after %s was taken at edge %0d, but sch_cmd_ready must be low from edge %0d to edge %0d",
                     release_edge, form, command_edge, first_low + 2, release_edge + 3));
    if (!u_gram.watch_hit || word_edge > release_edge + 6)
      fail($sformatf("the first Gram word offered at edge %0d after %s was not taken by edge %0d", release_edge, form,
                     release_edge + 6));
    else if (word_edge < release_edge + 4)
      fail($sformatf("the first Gram word offered at edge %0d after %s was taken at edge %0d, but gram_ready must be low from edge %0d to edge %0d",
                     release_edge, form, word_edge, first_low + 2, release_edge + 3));
    if (u_gram.last_index != {5'h10, LAST_WORD})
      fail($sformatf("the last Gram transfer carried index %04h, not the set's last word", u_gram.last_index));
    if (u_sched.result_count < results_before + 2)
      fail($sformatf("%0d of the two commands were answered within %0d cycles", u_sched.result_count - results_before,
                     waited));
    else if (first_result_edge <= last_edge || next_accept_edge <= last_edge)
      fail($sformatf("a command was answered at edge %0d or taken at edge %0d, before the set's last word at edge %0d",
                     first_result_edge, next_accept_edge, last_edge));

    // A lost command is reported once, and the next form starts clean.
    if (expected_results.size() > 0) begin
      results_checked += expected_results.size();
      expected_results.delete();
      expected_labels.delete();
    end
  endtask

  task automatic open_port_case(output bit ok);
    open_case(case_name, ok);
    if (!ok)
      return;
    read_lanes();
    prepare_case();
    u_gram.gap_percent = 0;
    u_sched.ready_percent = 100;
    u_axi.max_delay = 0;
    u_axi.bready_percent = 100;
    u_axi.rready_percent = 100;
  endtask

  task automatic run_reset_ports(input string part);
    bit ok;
    open_port_case(ok);
    if (!ok)
      return;
    if (part == "" || part == "gram") begin
      gram_after_reset(2);
      gram_after_reset(3);
    end
    if (part == "" || part == "result") begin
      result_through_reset(2);
      result_through_reset(3);
    end
    if (part == "" || part == "beats") begin
      beats_through_axi_reset(1'b1, 4);
      beats_through_axi_reset(1'b0, 4);
      beats_through_axi_reset(1'b1, 2);
    end
    if (part == "" || part == "once") begin
      for (int trial = 0; trial < 4; trial++)
        once_sampled_reset(trial, trial >= 2);
    end
    if (part == "" || part == "offers") begin
      offers_at_release(2);
      offers_at_release(3);
    end
  endtask

  // HELD ACCESSES AND THE NEXT COMMAND
  // The next command is offered so that it is valid in the cycle that ends gap edges after the
  // result transfer; with gap 0 it already waits when the result is taken.
  int raised_entry = -1;

  task automatic open_variant(output bit ok);
    string problem;
    u_variant.load({case_name, "_entry"}, problem);
    ok = problem == "";
    if (!ok) begin
      fail({"case ", case_name, "_entry: ", problem});
      return;
    end
    raised_entry = -1;
    for (int entry = 0; entry < TABLE_LINES; entry++) begin
      if (u_variant.rate_table[entry] != u_case.rate_table[entry]) begin
        if (raised_entry >= 0)
          ok = 1'b0;
        raised_entry = entry;
      end
    end
    if (raised_entry < 0 || !ok) begin
      fail($sformatf("cases %s and %s_entry must differ in exactly one rate-table entry", case_name, case_name));
      ok = 1'b0;
    end else if (u_variant.result_of(1) == u_case.result_of(1)) begin
      fail($sformatf("the raised entry %0d leaves command 1 at %016h, so the case proves nothing", raised_entry,
                     u_case.result_of(1)));
      ok = 1'b0;
    end
  endtask

  task automatic accept_of_next(input longint count);
    while (u_sched.accept_count == count)
      @(negedge clk);
  endtask

  // Waits for the result transfer of the running command and offers the next one gap edges after it.
  task automatic offer_next(input logic [31:0] command, input logic [63:0] expected, input string label, input int gap,
                            output longint result_edge);
    longint waited;
    waited = 0;
    while (!(sch_res_valid && sch_res_ready) && waited < 1_500_000) begin
      reset_point();
      waited++;
    end
    result_edge = cycle + 1;
    if (gap > 0) begin
      repeat (gap - 1)
        reset_point();
      issue(command, expected, label);
    end
  endtask

  // A rate-table read and then a write of the entry that the command uses most, both held by an
  // EVALUATE; the next EVALUATE must see the written entry.
  task automatic held_write_next(input int gap);
    logic [31:0] command;
    logic [31:0] data;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    bit          dropped;
    bit          timed_out;
    bit          ok;
    int          read_entry;
    longint      start;
    longint      result_edge;
    string       next_label;

    command = u_case.cmds[1];
    read_entry = (raised_entry + 1 + roll(TABLE_LINES - 1)) % TABLE_LINES;
    next_label = $sformatf("EVALUATE offered %0d edges after the result, after the write of entry %0d", gap, raised_entry);
    $display("held accesses: read of entry %0d and write of entry %0d held by an EVALUATE, next command at gap %0d",
             read_entry, raised_entry, gap);
    start = u_sched.accept_count;
    issue(command, u_case.result_of(1), $sformatf("EVALUATE holding the write of entry %0d", raised_entry));
    accept_of_next(start);
    if (gap == 0)
      issue(command, u_variant.result_of(1), next_label);
    cycles(50);
    u_axi.read_start(table_address(read_entry));
    cycles(8);
    u_axi.write_start(table_address(raised_entry), u_variant.rate_table[raised_entry], 4'hF);
    cycles(8);
    if (sch_res_valid || u_sched.result_count == u_sched.accept_count)
      fail("the EVALUATE ended before the rate-table accesses were presented, so the case was not met");
    offer_next(command, u_variant.result_of(1), next_label, gap, result_edge);
    u_axi.read_finish(data, read_resp, dropped, timed_out);
    u_axi.write_finish(write_resp, dropped, timed_out);
    accept_of_next(start + 1);
    $display("held accesses: result at edge %0d, read taken at %0d and answered at %0d, write taken at %0d and answered at %0d, next command taken at %0d",
             result_edge, u_axi.rd_ar_edge, u_axi.rd_r_edge, u_axi.wr_aw_edge > u_axi.wr_w_edge ? u_axi.wr_aw_edge : u_axi.wr_w_edge,
             u_axi.wr_b_edge, u_sched.accept_edge);
    if (u_axi.rd_ar_edge >= result_edge || u_axi.wr_aw_edge >= result_edge || u_axi.wr_w_edge >= result_edge)
      fail("a rate-table access was accepted after the EVALUATE ended, so the case was not met");
    if (read_resp != RESP_OKAY || data != u_case.rate_table[read_entry])
      fail($sformatf("held read of entry %0d gave %08h, response %0d, expected %08h", read_entry, data, read_resp,
                     u_case.rate_table[read_entry]));
    if (write_resp != RESP_OKAY)
      fail($sformatf("held write of entry %0d answered %0d", raised_entry, write_resp));
    if (u_axi.rd_r_edge + 8 < result_edge || u_axi.wr_b_edge + 8 < result_edge)
      fail($sformatf("a held rate-table access was answered at edge %0d/%0d during the search (result at %0d)",
                     u_axi.rd_r_edge, u_axi.wr_b_edge, result_edge));
    wait_all(1_500_000, ok);
    write_reg(table_address(raised_entry), u_case.rate_table[raised_entry]);
  endtask

  // A read of RESULT_0 held by a SEARCH; the R beat must carry that search's entry 0 even when
  // the next command, whose acceptance empties the list, comes right after the result.
  task automatic held_results_read_next(input int gap);
    logic [31:0] command;
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          dropped;
    bit          timed_out;
    bit          ok;
    longint      start;
    longint      result_edge;
    string       next_label;

    command = u_case.cmds[2];
    expected = u_case.entry_of(2, 0)[31:0];
    if (expected == 32'h0)
      fail("ranked entry 0 of the SEARCH reads zero in the case, so the check proves nothing");
    next_label = $sformatf("SEARCH offered %0d edges after the result of a SEARCH with a held results read", gap);
    $display("held accesses: RESULT_0 read held by a SEARCH, next command at gap %0d", gap);
    start = u_sched.accept_count;
    issue(command, u_case.result_of(2), "SEARCH holding a read of RESULT_0");
    accept_of_next(start);
    if (gap == 0)
      issue(command, u_case.result_of(2), next_label);
    cycles(20);
    u_axi.read_start(ADDR_RESULT);
    cycles(8);
    if (sch_res_valid || u_sched.result_count == u_sched.accept_count)
      fail("the SEARCH ended before the RESULT_0 read was presented, so the case was not met");
    offer_next(command, u_case.result_of(2), next_label, gap, result_edge);
    u_axi.read_finish(data, resp, dropped, timed_out);
    accept_of_next(start + 1);
    $display("held accesses: result at edge %0d, read taken at %0d and answered at %0d with %08h, next command taken at %0d",
             result_edge, u_axi.rd_ar_edge, u_axi.rd_r_edge, data, u_sched.accept_edge);
    if (u_axi.rd_ar_edge >= result_edge)
      fail("the RESULT_0 read was accepted after the SEARCH ended, so the case was not met");
    if (resp != RESP_OKAY || data != expected)
      fail($sformatf("held RESULT_0 read gave %08h, response %0d, expected the finished search's %08h (next command at gap %0d, taken at edge %0d)",
                     data, resp, expected, gap, u_sched.accept_edge));
    if (u_axi.rd_r_edge + 8 < result_edge)
      fail($sformatf("the held results read was answered at edge %0d during the search (result at %0d)", u_axi.rd_r_edge,
                     result_edge));
    wait_all(1_500_000, ok);
  endtask

  // ACCESSES WHILE IDLE
  // With no command held, a rate-table or results access is held by no search, so sch_cmd_ready
  // must stay high while the access waits for its response, and a command offered then must be
  // taken in the first cycle that it is offered.
  localparam int IDLE_WRITE = 0;
  localparam int IDLE_TABLE_READ = 1;
  localparam int IDLE_RESULT_READ = 2;

  bit     ready_watch = 1'b0;
  longint ready_low_cycles = 0;
  longint ready_low_edge = 0;

  always @(posedge smp) begin
    if (ready_watch && !sch_cmd_ready) begin
      if (ready_low_cycles == 0)
        ready_low_edge = cycle + 1;
      ready_low_cycles++;
    end
  end

  function automatic string idle_access_name(input int kind, input int entry);
    case (kind)
      IDLE_WRITE:      return $sformatf("rate-table write of entry %0d", entry);
      IDLE_TABLE_READ: return $sformatf("rate-table read of entry %0d", entry);
      default:         return "RESULT_0 read";
    endcase
  endfunction

  task automatic watch_ready_start();
    ready_low_cycles = 0;
    ready_watch = 1'b1;
  endtask

  task automatic watch_ready_stop(input string label);
    ready_watch = 1'b0;
    if (ready_low_cycles > 0)
      fail($sformatf("%s: sch_cmd_ready was low in %0d cycles from edge %0d with no command held", label,
                     ready_low_cycles, ready_low_edge));
  endtask

  // Waits until the last result has been taken and sch_cmd_ready has risen.
  task automatic wait_command_ready(input string label);
    longint waited;
    waited = 0;
    while (!(sch_cmd_ready && u_sched.idle() && expected_results.size() == 0) && waited < 1_500_000) begin
      @(negedge clk);
      waited++;
    end
    if (!sch_cmd_ready)
      fail($sformatf("%s: sch_cmd_ready did not rise after the last result", label));
    if (u_sched.accept_count != u_sched.result_count + discarded)
      fail($sformatf("%s: a command is still held, so the case was not met", label));
    @(negedge clk);
  endtask

  task automatic idle_access_start(input int kind, input int entry, input logic [31:0] value);
    if (kind == IDLE_WRITE)
      u_axi.write_start(table_address(entry), value, 4'hF);
    else
      u_axi.read_start(kind == IDLE_TABLE_READ ? table_address(entry) : ADDR_RESULT);
  endtask

  // Blocks until the address and data of the access have been taken.
  task automatic idle_access_taken(input int kind, output longint taken_edge);
    longint waited;
    waited = 0;
    while (!(kind == IDLE_WRITE ? u_axi.wr_aw_done && u_axi.wr_w_done : u_axi.rd_ar_done) && waited < 1000) begin
      reset_point();
      waited++;
    end
    if (kind == IDLE_WRITE)
      taken_edge = (u_axi.wr_aw_edge > u_axi.wr_w_edge) ? u_axi.wr_aw_edge : u_axi.wr_w_edge;
    else
      taken_edge = u_axi.rd_ar_edge;
    if (waited == 1000)
      fail("an access on an idle block was not taken within 1000 cycles");
  endtask

  task automatic idle_access_finish(input int kind, input string label, output logic [31:0] data,
                                    output longint answer_edge);
    logic [1:0] resp;
    bit         dropped;
    bit         timed_out;
    data = 32'h0;
    if (kind == IDLE_WRITE) begin
      u_axi.write_finish(resp, dropped, timed_out);
      answer_edge = u_axi.wr_b_edge;
    end else begin
      u_axi.read_finish(data, resp, dropped, timed_out);
      answer_edge = u_axi.rd_r_edge;
    end
    if (dropped || timed_out || resp != RESP_OKAY)
      fail($sformatf("%s: response %0d (dropped %0d, timed out %0d)", label, resp, dropped, timed_out));
  endtask

  // An access on an idle block alone, with sch_cmd_ready watched from its start to its response.
  task automatic idle_access_alone(input int kind, input int entry, input logic [31:0] value,
                                   input logic [31:0] expected);
    logic [31:0] data;
    longint      taken_edge;
    longint      answer_edge;
    string       label;

    label = {"idle ", idle_access_name(kind, entry)};
    wait_command_ready(label);
    watch_ready_start();
    idle_access_start(kind, entry, value);
    idle_access_taken(kind, taken_edge);
    idle_access_finish(kind, label, data, answer_edge);
    watch_ready_stop(label);
    $display("idle accesses: %s taken at edge %0d and answered at %0d", label, taken_edge, answer_edge);
    if (kind != IDLE_WRITE && data != expected)
      fail($sformatf("%s gave %08h, expected %08h", label, data, expected));
  endtask

  // An access on an idle block with a SEARCH offered gap edges after the first cycle in which the
  // access waits; the SEARCH must be taken in its first cycle. A write keeps the entry's value, so
  // the SEARCH sees the same table whichever of the two comes first.
  task automatic idle_access_command(input int kind, input int entry, input int gap);
    logic [31:0] data;
    logic [31:0] entry_zero;
    longint      taken_edge;
    longint      offer_edge;
    longint      answer_edge;
    longint      start;
    longint      duration;
    bit          ok;
    string       label;

    label = $sformatf("idle %s with a SEARCH offered %0d edges after it was taken", idle_access_name(kind, entry), gap);
    entry_zero = u_case.entry_of(2, 0)[31:0];
    wait_command_ready(label);
    start = u_sched.accept_count;
    watch_ready_start();
    idle_access_start(kind, entry, u_case.rate_table[entry]);
    idle_access_taken(kind, taken_edge);
    repeat (gap)
      reset_point();
    offer_edge = cycle + 2;
    issue(u_case.cmds[2], u_case.result_of(2), {label, ": the SEARCH"});
    accept_of_next(start);
    watch_ready_stop(label);
    wait_all(1_500_000, ok);
    duration = u_sched.result_edge - u_sched.accept_edge;
    idle_access_finish(kind, label, data, answer_edge);
    $display("idle accesses: %s taken at edge %0d and answered at %0d, SEARCH offered at %0d and taken at %0d",
             idle_access_name(kind, entry), taken_edge, answer_edge, offer_edge, u_sched.accept_edge);
    if (answer_edge <= offer_edge)
      fail({label, ": the access was answered before the SEARCH was offered, so the case was not met"});
    if (u_sched.accept_edge != offer_edge)
      fail($sformatf("%s: the SEARCH offered at edge %0d was taken at %0d", label, offer_edge, u_sched.accept_edge));
    if (kind == IDLE_TABLE_READ && data != u_case.rate_table[entry])
      fail($sformatf("%s: the read gave %08h, expected %08h", label, data, u_case.rate_table[entry]));
    if (kind == IDLE_RESULT_READ && data != entry_zero && data != 32'h0)
      fail($sformatf("%s: the read gave %08h, expected %08h or zero", label, data, entry_zero));
    if (ok)
      check_status(2, duration);
  endtask

  task automatic idle_accesses();
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    longint      duration;
    int          entry;

    entry = roll(TABLE_LINES);
    old_entry = u_case.rate_table[entry];
    new_entry = {~old_entry[31:16], old_entry[15:0]};
    $display("idle accesses: entry %0d, RESULT_0 of the SEARCH %08h", entry, u_case.entry_of(2, 0)[31:0]);
    run_command(2, 1'b1, duration);
    idle_access_alone(IDLE_WRITE, entry, new_entry, 32'h0);
    idle_access_alone(IDLE_TABLE_READ, entry, 32'h0, new_entry);
    idle_access_alone(IDLE_WRITE, entry, old_entry, 32'h0);
    idle_access_alone(IDLE_TABLE_READ, entry, 32'h0, old_entry);
    idle_access_alone(IDLE_RESULT_READ, entry, 32'h0, u_case.entry_of(2, 0)[31:0]);
    for (int kind = IDLE_WRITE; kind <= IDLE_RESULT_READ; kind++)
      for (int gap = 0; gap < 4; gap++)
        idle_access_command(kind, entry, gap);
  endtask

  task automatic run_held_next(input string part);
    bit ok;
    open_port_case(ok);
    if (!ok)
      return;
    open_variant(ok);
    if (!ok)
      return;
    if (part == "" || part == "write")
      for (int gap = 0; gap < 2; gap++)
        held_write_next(gap);
    if (part == "" || part == "read")
      for (int gap = 0; gap < 4; gap++)
        held_results_read_next(gap);
    if (part == "" || part == "idle")
      idle_accesses();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    if (test == "ordering" || test.substr(0, 4) == "reset")
      case_name = "remove_high";
    if (test.substr(0, 10) == "reset_ports" || test.substr(0, 8) == "held_next")
      case_name = "back_to_back";
    trace = $test$plusargs("trace");
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    rng = next_random(seed ^ 32'h9e3779b9);
    u_gram.rng = next_random(seed ^ 32'h6a09e667);
    u_sched.rng = next_random(seed ^ 32'hbb67ae85);
    u_axi.rng = next_random(seed ^ 32'h3c6ef372);
    power_up();
    case (test)
      "workload":           run_workload();
      "bist":               run_bist();
      "numeric":            run_numeric("corr_pool,corr_repeat,stress");
      "corners":            run_numeric("large_a,seq_corners,round_edges,short_energy,cancel_search,real_power");
      "axi":                run_axi();
      "ordering":           run_ordering();
      "reset_core":         run_reset_core();
      "reset_axi":          run_reset_axi();
      "reset_short":        run_reset_short();
      "reset_ports":        run_reset_ports("");
      "reset_ports_gram":   run_reset_ports("gram");
      "reset_ports_result": run_reset_ports("result");
      "reset_ports_beats":  run_reset_ports("beats");
      "reset_ports_once":   run_reset_ports("once");
      "reset_ports_offers": run_reset_ports("offers");
      "held_next":          run_held_next("");
      "held_next_write":    run_held_next("write");
      "held_next_read":     run_held_next("read");
      "held_next_idle":     run_held_next("idle");
      default:              fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
