// ======================================================================
// fakeregfile_64x64.sv          FIFO SRAM model with flip injection
// ======================================================================
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:63];
  string       scope;

  initial
    scope = $sformatf("%m");

  // Masked write
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in))
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (int address = 0; address < 64; address++)
        memory[address] <= 'x;
  end

  // Read, which returns the old word when a write hits the same address
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in))
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= 'x;
  end

  // Flip injection
  always @(mib_tb_pkg::fifo_flip_posts)
    memory[mib_tb_pkg::fifo_flip_address] <= memory[mib_tb_pkg::fifo_flip_address] ^ mib_tb_pkg::take_fifo_flip(scope);

endmodule
