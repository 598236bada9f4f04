// One staging macro with its request registers and read data register beside it.
module stg_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // REQUEST REGISTERS

  logic         access_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;
  logic         write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      access_q <= access;
      write_q  <= access && write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (access && write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // MACRO

  logic [127:0] macro_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (access_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // READ DATA REGISTER

  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= access_q && !write_q;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
