// ======================================================================
// mib_reset_sync.sv             Reset input synchronizer
// ======================================================================
// Both edges of the reset are synchronized, since the library's scan
// flops have no reset pin and every reset acts through the D logic.
module mib_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic released;

  mib_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (released)
  );

  assign reset = ~released;

endmodule
