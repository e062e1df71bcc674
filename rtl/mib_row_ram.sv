// ======================================================================
// mib_row_ram.sv                Counter row SRAM with clock gate
// ======================================================================
module mib_row_ram
  import mib_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                enable,
  input  logic                write,
  input  logic [ROW_BITS-1:0] row,
  input  logic [RAM_BITS-1:0] write_data,
  output logic [RAM_BITS-1:0] read_data
);

  logic ram_clk;

  mib_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
