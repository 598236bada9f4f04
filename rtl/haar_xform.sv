// Three-level 2D Haar lifting of a whole tile, one register stage per level.
module haar_xform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tile_valid,
  input  logic [639:0] tile_samples,

  output logic         coef_valid,
  output logic [767:0] coef
);

endmodule
