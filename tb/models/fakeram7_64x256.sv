// ======================================================================
// fakeram7_64x256.sv            Row SRAM model with flip injection
// ======================================================================
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:63];
  int           bank;
  int           ram;

  // Place from the instance name, escaped or not
  initial begin
    bank = mib_tb_pkg::index_after($sformatf("%m"), "u_bank");
    ram  = mib_tb_pkg::index_after($sformatf("%m"), "u_ram");
  end

  // Access
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in))
      memory[addr_in] <= wd_in;
    else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in))
      rd_out <= memory[addr_in];
    else if (ce_in !== 1'b0) begin
      // Unknown control loses the read word, and the array where a write may happen.
      rd_out <= 'x;
      if (we_in !== 1'b0)
        for (int row = 0; row < 64; row++)
          memory[row] <= 'x;
    end
  end

  // Flip injection
  always @(mib_tb_pkg::row_flip_posts) begin
    if (bank >= 0 && bank < 4 && ram >= 0 && ram < 4)
      for (int row = 0; row < 64; row++)
        memory[row] <= memory[row] ^ mib_tb_pkg::take_row_flip(bank, ram, row);
  end

endmodule
