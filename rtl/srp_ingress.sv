// Gram ingress port and write bus to the lanes' Gram banks.
module srp_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_enable,
  input  logic        bist_mode,
  input  logic        gram_valid,
  output logic        gram_ready,
  input  logic [63:0] gram_data,
  input  logic [15:0] gram_index,
  input  logic        cmd_waiting,
  input  logic        search_active,
  output logic        ingress_idle,
  output logic        gram_wr_valid,
  output logic [2:0]  gram_wr_bank,
  output logic [7:0]  gram_wr_addr,
  output logic [63:0] gram_wr_data
);

  logic ready;
  logic transfer;
  logic set_open;
  logic set_open_next;
  logic ready_next;

  // SET TRACKING
  assign transfer = gram_valid & gram_ready;
  assign set_open_next = transfer ? ~gram_index[15] : set_open;

  // READY
  // With a command waiting, ready stays up only while a set is open, so it falls in the cycle after the set's last word.
  assign ready_next = port_enable & ~bist_mode & ~search_active & (~cmd_waiting | set_open_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      set_open <= 1'b0;
    end
    else begin
      ready <= ready_next;
      set_open <= set_open_next;
    end
  end

  // The second reset stage closes the port at once, since the register would fall only with the third.
  assign gram_ready = ready & port_enable;

  // WRITE BUS
  // Tone group t lands in bank t / 4 at address (t mod 4) * 64 + word, which is the low index byte.
  always_ff @(posedge clk) begin
    if (rst) begin
      gram_wr_valid <= 1'b0;
      gram_wr_bank <= '0;
      gram_wr_addr <= '0;
      gram_wr_data <= '0;
    end
    else begin
      gram_wr_valid <= transfer;
      if (transfer) begin
        gram_wr_bank <= gram_index[10:8];
        gram_wr_addr <= gram_index[7:0];
        gram_wr_data <= gram_data;
      end
    end
  end

  // IDLE
  assign ingress_idle = ~ready & ~set_open & ~gram_wr_valid;

endmodule
