// Lossless reference-frame compressor that turns a pixel stream into one AXI4-Stream packet per 8x8 tile.
module fbc #(
  parameter int N_ORDERS = 10
) (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [39:0]  pix_data,
  input  logic [1:0]   pix_type,
  input  logic         pix_first,
  input  logic         pix_last,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  // Each pin resets its own domain at once and reaches the other domain only through a synchronizer.

  logic config_rst_n;        // core pin alone
  logic core_rst_n;          // core pin, or the fabric pin once crossed
  logic fabric_rst_n;        // fabric pin alone
  logic fabric_pin_seen_n;
  logic fabric_release;
  logic core_reset_release;
  logic fabric_reset_seen;
  logic core_pin_seen_n;
  logic core_reset_seen;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (config_rst_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_rst_n)
  );

  sync_cell #(.WIDTH(1)) u_sync_fabric_reset (
    .clk (clk_core),
    .d   (rst_fabric_n),
    .q   (fabric_pin_seen_n)
  );

  sync_cell #(.WIDTH(1)) u_sync_core_reset (
    .clk (clk_fabric),
    .d   (rst_core_n),
    .q   (core_pin_seen_n)
  );

  // The crossed fabric pin first drops pix_ready through its D input, and resets the core domain one cycle
  // later, so that pix_ready never changes between clk_core edges.
  always_ff @(posedge clk_core) begin
    fabric_release <= fabric_pin_seen_n;
  end

  // The core reset comes from one register, so that it cannot pulse when both of its sources change at one edge.
  always_ff @(posedge clk_core or negedge config_rst_n) begin
    if (!config_rst_n)
      core_reset_release <= 1'b0;
    else
      core_reset_release <= fabric_release;
  end

  assign fabric_reset_seen = !fabric_pin_seen_n;
  assign core_rst_n        = core_reset_release || (scan_mode && config_rst_n);
  assign core_reset_seen   = !core_pin_seen_n;

  // FRONT END

  logic         admit_ok;
  logic         tile_admit;
  logic         admit_fallback_en;
  logic         tile_valid;
  logic [639:0] tile_samples;
  logic [19:0]  tile_attr;
  logic         coef_valid;
  logic [767:0] coef;
  logic         stats_valid;
  logic         stats_first;
  logic [47:0]  stats_coef;
  logic [19:0]  stats_attr;
  logic         code_valid;
  logic         code_first;
  logic [47:0]  code_coef;
  logic [39:0]  code_sample;

  tile_asm u_tile_asm (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .config_rst_n      (config_rst_n),
    .fabric_reset_seen (fabric_reset_seen),
    .scan_en           (scan_en),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_data          (pix_data),
    .pix_type          (pix_type),
    .pix_first         (pix_first),
    .pix_last          (pix_last),
    .admit_ok          (admit_ok),
    .tile_admit        (tile_admit),
    .admit_fallback_en (admit_fallback_en),
    .tile_valid        (tile_valid),
    .tile_samples      (tile_samples),
    .tile_attr         (tile_attr)
  );

  haar_xform u_haar_xform (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tile_valid   (tile_valid),
    .tile_samples (tile_samples),
    .coef_valid   (coef_valid),
    .coef         (coef)
  );

  tile_buf u_tile_buf (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .coef_valid   (coef_valid),
    .coef         (coef),
    .tile_samples (tile_samples),
    .tile_attr    (tile_attr),
    .stats_valid  (stats_valid),
    .stats_first  (stats_first),
    .stats_coef   (stats_coef),
    .stats_attr   (stats_attr),
    .code_valid   (code_valid),
    .code_first   (code_first),
    .code_coef    (code_coef),
    .code_sample  (code_sample)
  );

  // BACK END

  logic         result_valid;
  logic [39:0]  result_orders;
  logic [10:0]  result_size;
  logic         result_raw;
  logic [1:0]   result_plane;
  logic [9:0]   result_band_row;
  logic [5:0]   result_tile_col;
  logic [127:0] header_word;
  logic         word_valid;
  logic         word_first;
  logic         word_last;
  logic [63:0]  word_value;
  logic [19:0]  word_length;
  logic         packed_valid;
  logic [127:0] packed_word;
  logic         packed_last;
  logic [3:0]   cdc_level;
  logic         cdc_write;
  logic [127:0] cdc_word;
  logic         cdc_last;
  logic         read_valid;
  logic [127:0] read_word;
  logic         read_last;
  logic         read_take;

  band_stats #(.N_ORDERS(N_ORDERS)) u_band_stats (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .stats_valid     (stats_valid),
    .stats_first     (stats_first),
    .stats_coef      (stats_coef),
    .stats_attr      (stats_attr),
    .result_valid    (result_valid),
    .result_orders   (result_orders),
    .result_size     (result_size),
    .result_raw      (result_raw),
    .result_plane    (result_plane),
    .result_band_row (result_band_row),
    .result_tile_col (result_tile_col)
  );

  eg_coder u_eg_coder (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_orders   (result_orders),
    .result_size     (result_size),
    .result_raw      (result_raw),
    .result_plane    (result_plane),
    .result_band_row (result_band_row),
    .result_tile_col (result_tile_col),
    .code_valid      (code_valid),
    .code_first      (code_first),
    .code_coef       (code_coef),
    .code_sample     (code_sample),
    .header_word     (header_word),
    .word_valid      (word_valid),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_value      (word_value),
    .word_length     (word_length)
  );

  bit_packer u_bit_packer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .header_word (header_word),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word_last   (word_last),
    .word_value  (word_value),
    .word_length (word_length),
    .out_valid   (packed_valid),
    .out_word    (packed_word),
    .out_last    (packed_last)
  );

  out_stage u_out_stage (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .in_valid          (packed_valid),
    .in_word           (packed_word),
    .in_last           (packed_last),
    .tile_admit        (tile_admit),
    .admit_fallback_en (admit_fallback_en),
    .admit_ok          (admit_ok),
    .cdc_level         (cdc_level),
    .cdc_write         (cdc_write),
    .cdc_word          (cdc_word),
    .cdc_last          (cdc_last)
  );

  out_cdc u_out_cdc (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .write_en        (cdc_write),
    .write_word      (cdc_word),
    .write_last      (cdc_last),
    .write_level     (cdc_level),
    .clk_fabric      (clk_fabric),
    .fabric_rst_n    (fabric_rst_n),
    .core_reset_seen (core_reset_seen),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_last       (read_last),
    .read_take       (read_take)
  );

  axis_out u_axis_out (
    .clk             (clk_fabric),
    .rst_n           (fabric_rst_n),
    .core_reset_seen (core_reset_seen),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_last       (read_last),
    .read_take       (read_take),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast)
  );

  // TEST
  // The chains are stitched in the layout, which also connects scan_in and scan_out.

  assign scan_out = 8'd0;

endmodule
