module srp_tb_sched (
  input  logic        clk,
  input  logic        smp,
  input  longint      cycle,
  output logic        sch_cmd_valid,
  input  logic        sch_cmd_ready,
  output logic [31:0] sch_cmd_data,
  input  logic        sch_res_valid,
  output logic        sch_res_ready,
  input  logic [63:0] sch_res_data
);
  import srp_tb_pkg::*;

  // COMMAND SIDE
  logic [31:0] queue [$];
  bit          presenting = 1'b0;
  bit          accepted = 1'b0;
  longint      accept_count = 0;
  longint      accept_edge = 0;
  longint      watch_from = 0;
  bit          watch_hit = 1'b0;
  longint      watch_edge = 0;

  // RESULT SIDE
  int          ready_percent = 100;
  bit          hold_ready = 1'b0;
  bit          in_power_up = 1'b1;   // the scheduler's own power-on reset, until rst_n first rises
  logic [63:0] results [$];
  longint      result_edges [$];
  longint      result_count = 0;
  longint      result_edge = 0;

  logic [31:0] rng = 32'hbb67ae85;

  initial begin
    sch_cmd_valid = 1'b0;
    sch_cmd_data = 32'h0;
    sch_res_ready = 1'b0;
  end

  function automatic int roll(input int range);
    rng = next_random(rng);
    return int'(rng % 32'(range));
  endfunction

  // DRIVE
  always @(negedge clk) begin
    if (presenting && accepted) begin
      presenting = 1'b0;
      accepted = 1'b0;
    end
    if (!presenting && queue.size() > 0) begin
      sch_cmd_data = queue.pop_front();
      presenting = 1'b1;
    end
    sch_cmd_valid = presenting;
    // The draw is made in power-up too, so that the ready pattern after it does not depend on its length.
    sch_res_ready = (!hold_ready && roll(100) < ready_percent) && !in_power_up;
  end

  // TRANSFERS
  always @(posedge smp) begin
    if (sch_cmd_valid && sch_cmd_ready) begin
      accepted = 1'b1;
      accept_count++;
      accept_edge = cycle + 1;
      if (!watch_hit && cycle + 1 >= watch_from) begin
        watch_hit = 1'b1;
        watch_edge = cycle + 1;
      end
    end
    if (sch_res_valid && sch_res_ready) begin
      results.push_back(sch_res_data);
      result_edges.push_back(cycle + 1);
      result_count++;
      result_edge = cycle + 1;
    end
  end

  task automatic push(input logic [31:0] command);
    queue.push_back(command);
  endtask

  function automatic bit idle();
    return queue.size() == 0 && !presenting;
  endfunction

  task automatic watch(input longint from_edge);
    watch_from = from_edge;
    watch_hit = 1'b0;
  endtask

endmodule
