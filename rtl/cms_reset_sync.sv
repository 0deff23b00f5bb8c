// Reset synchronizer of one clock domain (rst is active high)
module cms_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic first_qn;
  logic held_reset;
  logic delayed_reset;

  // Asynchronous stages
  // The first cell is set and the second cleared by the reset input, so the QN
  // outputs chain without an inverter and held_reset is high until the second
  // edge after the input rises.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b0),
    .SETN(rst_n_in),
    .RESETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_qn),
    .SETN(1'b1),
    .RESETN(rst_n_in),
    .QN(held_reset)
  );

  // Assertion also taken on clock edges
  always_ff @(posedge clk) begin
    delayed_reset <= held_reset;
    rst <= delayed_reset;
  end

endmodule
