// ======================================================================
// mib_secded_encode.sv          SEC-DED check bit encoder
// ======================================================================
module mib_secded_encode
  import mib_pkg::*;
(
  input  logic [COUNT_BITS-1:0] data,
  output logic [CHECK_BITS-1:0] check
);

  for (genvar j = 0; j < CHECK_BITS; j++) begin : gen_check
    localparam logic [COUNT_BITS-1:0] COVERED = mib_secded_pkg::coverage(j);

    assign check[j] = ^(data & COVERED);
  end

endmodule
