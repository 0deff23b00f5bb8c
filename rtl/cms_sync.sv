// Two-flop synchronizer for a level from another clock domain
module cms_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // No reset, so the stages flush within two edges while the clock runs in reset
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
