// One line-buffer macro with its request and read-data registers.
module lb_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [39:0] write_data,

  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [39:0] read_data       // two edges after read_en
);

  // REQUEST REGISTERS
  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [39:0] data_in;
  logic        address_clk;
  logic        data_in_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= write_en | read_en;
      write_enable <= write_en;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (write_en | read_en),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= write_en ? write_addr : read_addr;
  end

  clock_gate u_data_in_gate (
    .clk         (clk),
    .enable      (write_en),
    .test_enable (scan_en),
    .gated_clk   (data_in_clk)
  );

  always_ff @(posedge data_in_clk) begin
    data_in <= write_data;
  end

  // MACRO
  logic [39:0] macro_out;
  logic [23:0] unused_macro_out;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   ({24'd0, data_in}),
    .rd_out  ({unused_macro_out, macro_out})
  );

  // READ DATA REGISTER
  logic read_taken;
  logic read_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= chip_enable & ~write_enable;
    end
  end

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= macro_out;
  end

  // The writer and the reader work on different sets, so one macro never gets both.
  single_port: assert property (@(posedge clk) disable iff (!rst_n)
    (!(write_en && read_en)) !== 1'b0);

endmodule
