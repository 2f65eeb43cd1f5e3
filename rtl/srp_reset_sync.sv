// Three-stage synchronizer for both edges of an active-low reset.
module srp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_enable,
  output logic rst
);

  // The stages have no reset of their own: both edges of rst_n pass through all three, so every flop stays a scan flop.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  // OUTPUTS
  // The ports stay closed while the third stage is low too, because a reset that the first stage samples once lowers
  // the second stage for one cycle only, and the logic resets one cycle later.
  assign port_enable = stage[1] & stage[2];
  assign rst = ~stage[2];

endmodule
