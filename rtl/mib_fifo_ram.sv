// ======================================================================
// mib_fifo_ram.sv               Intake FIFO SRAM wrapper
// ======================================================================
module mib_fifo_ram
  import mib_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(STREAMS_PER_IN * FIFO_DEPTH)
) (
  input  logic                    clk,
  input  logic                    scan_en,

  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [FIFO_BITS-1:0]    write_data,

  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [FIFO_BITS-1:0]    read_data
);

  logic write_clk;
  logic read_clk;

  mib_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  mib_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({FIFO_BITS{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
