// Difference-weighted mask of one pixel, DIFFWTD_38 of the AV1 Bitstream and Decoding Process
// Specification (section 7.11.3.12) on 10-bit samples
module cms_diffwtd_mask import cms_pkg::*; (
  input logic [ABSD_W-1:0] absd,
  output logic [5:0] mask
);

  logic [ABSD_W:0] rounded;

  // Round2(|d|, 2) / 16 with InterPostRound = 0. The result is at most 38 + 16 = 54, so the
  // clamp to 64 of the AV1 rule never acts and is left out.
  assign rounded = ({1'b0, absd} + (ABSD_W+1)'(2)) >> 2;
  assign mask = 6'd38 + 6'(rounded >> 4);

endmodule
