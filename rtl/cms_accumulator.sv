// 44-bit add-and-load accumulator
module cms_accumulator #(
  parameter int IN_W = 40
) (
  input  logic clk,
  input  logic enable,
  input  logic load,
  input  logic signed [IN_W-1:0] addend,
  output logic signed [43:0] sum
);

  logic signed [43:0] extended;

  assign extended = {{(44 - IN_W){addend[IN_W-1]}}, addend};

  always_ff @(posedge clk) begin
    if (enable) begin
      if (load) begin
        sum <= extended;
      end else begin
        sum <= sum + extended;
      end
    end
  end

endmodule
