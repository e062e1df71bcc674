// ======================================================================
// mib_secded_decode.sv          SEC-DED syndrome and correction
// ======================================================================
module mib_secded_decode
  import mib_pkg::*;
(
  input  logic [WORD_BITS-1:0]  word,
  output logic [COUNT_BITS-1:0] corrected,
  output logic [CHECK_BITS-1:0] syndrome,
  output logic                  uncorrectable
);

  logic [3:0] low_weight;
  logic [3:0] high_weight;

  // One-hot weight 0 to 3 of four syndrome bits, zero for weight 4
  function automatic logic [3:0] half_weight(input logic [3:0] bits);
    half_weight = '0;
    for (int w = 0; w < 4; w++) begin
      half_weight[w] = (3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3])) == 3'(w);
    end
  endfunction

  // Syndrome trees
  for (genvar j = 0; j < CHECK_BITS; j++) begin : gen_syndrome
    localparam logic [COUNT_BITS-1:0] COVERED = mib_secded_pkg::coverage(j);

    assign syndrome[j] = ^{word[COUNT_BITS+j], word[COUNT_BITS-1:0] & COVERED};
  end

  // Correction, one match per data bit
  for (genvar i = 0; i < COUNT_BITS; i++) begin : gen_correct
    localparam logic [CHECK_BITS-1:0] COLUMN = mib_secded_pkg::column(i);

    assign corrected[i] = word[i] ^ (syndrome == COLUMN);
  end

  // Error class
  // The weight of the syndrome is taken per half, so that the class is a
  // shallow function of the syndrome. Weight 0 is clean, weight 1 is a
  // check bit and every weight-3 value is a data column, since the code
  // uses all 56 of them.
  assign low_weight  = half_weight(syndrome[3:0]);
  assign high_weight = half_weight(syndrome[7:4]);

  assign uncorrectable = ~((low_weight[0] & high_weight[0])
                         | (low_weight[1] & high_weight[0])
                         | (low_weight[0] & high_weight[1])
                         | (low_weight[3] & high_weight[0])
                         | (low_weight[2] & high_weight[1])
                         | (low_weight[1] & high_weight[2])
                         | (low_weight[0] & high_weight[3]));

endmodule
