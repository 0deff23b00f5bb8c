// Gather root with the mask index registers outward and the last 2:1 gather register
module cms_gather_root (
  input  logic clk,

  input  logic gt_valid,
  input  logic [3:0] gt_index,
  output logic [1:0] stub_select,
  output logic junction_select,

  input  logic [131:0] junction0_sums,
  input  logic [131:0] junction1_sums,
  output logic [131:0] gt_sums
);

  // An index issued in cycle c selects at the stubs in c + 2, the junctions in c + 3 and here in c + 4
  logic [3:0] index_issued;
  logic [3:0] index_at_stubs;
  logic [1:0] index_at_junctions;
  logic index_at_root;

  always_ff @(posedge clk) begin
    if (gt_valid) begin
      index_issued <= gt_index;
    end
  end

  always_ff @(posedge clk) begin
    index_at_stubs <= index_issued;
    index_at_junctions <= index_at_stubs[3:2];
    index_at_root <= index_at_junctions[1];
  end

  assign stub_select = index_at_stubs[1:0];
  assign junction_select = index_at_junctions[0];

  // Gather
  always_ff @(posedge clk) begin
    gt_sums <= index_at_root ? junction1_sums : junction0_sums;
  end

endmodule
