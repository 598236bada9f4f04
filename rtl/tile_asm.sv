// Pixel capture, stripe framing, line-buffer writer and tile reader.
module tile_asm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         config_rst_n,
  input  logic         fabric_reset_seen,
  input  logic         scan_en,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [39:0]  pix_data,
  input  logic [1:0]   pix_type,
  input  logic         pix_first,
  input  logic         pix_last,

  input  logic         admit_ok,
  output logic         tile_admit,
  output logic         admit_fallback_en,

  output logic         tile_valid,
  output logic [639:0] tile_samples,
  output logic [19:0]  tile_attr
);

endmodule
