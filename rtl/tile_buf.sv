// Three tile slots feeding the statistics and coder streams.
module tile_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         coef_valid,
  input  logic [767:0] coef,
  input  logic [639:0] tile_samples,
  input  logic [19:0]  tile_attr,

  output logic         stats_valid,
  output logic         stats_first,
  output logic [47:0]  stats_coef,
  output logic [19:0]  stats_attr,

  output logic         code_valid,
  output logic         code_first,
  output logic [47:0]  code_coef,
  output logic [39:0]  code_sample
);

endmodule
