// ======================================================================
// mib_bank_slot.sv              Correct, add and encode one slot
// ======================================================================
module mib_bank_slot
  import mib_pkg::*;
(
  input  logic                  current_clk,
  input  logic                  sum_clk,
  input  logic [WORD_BITS-1:0]  read_word,
  input  logic                  forward,
  input  logic [DELTA_BITS-1:0] delta,
  input  logic                  clear,
  output logic [CHECK_BITS-1:0] syndrome,
  output logic [WORD_BITS-1:0]  current_word,
  output logic                  current_poison,
  output logic [WORD_BITS-1:0]  write_word
);

  localparam int HIGH_BITS = COUNT_BITS - DELTA_BITS;

  logic [COUNT_BITS-1:0] corrected;
  logic                  uncorrectable;
  logic [DELTA_BITS-1:0] increment;
  logic [DELTA_BITS:0]   low_sum;
  logic [HIGH_BITS-1:0]  current_high;
  logic [HIGH_BITS-1:0]  ones_below;
  logic [HIGH_BITS-1:0]  high_sum;
  logic [COUNT_BITS-1:0] sum_count;
  logic [CHECK_BITS-1:0] sum_check;
  logic                  sum_poison;
  logic [CHECK_BITS-1:0] encoded;

  // ---------------------------------------------------------------
  // B2: correct, forward, current-row register
  // ---------------------------------------------------------------
  mib_secded_decode u_decode (
    .word          (read_word),
    .corrected     (corrected),
    .syndrome      (syndrome),
    .uncorrectable (uncorrectable)
  );

  always_ff @(posedge current_clk) begin
    if (forward) begin
      current_word   <= {sum_check, sum_count};
      current_poison <= sum_poison;
    end else begin
      current_word   <= {read_word[WORD_BITS-1:COUNT_BITS], corrected};
      current_poison <= uncorrectable;
    end
  end

  // ---------------------------------------------------------------
  // B3: add or clear, sum register
  // ---------------------------------------------------------------
  assign increment = current_poison ? '0 : delta;
  assign low_sum   = {1'b0, current_word[DELTA_BITS-1:0]} + {1'b0, increment};

  // The upper bits only take the carry of the low add. Each one sees it
  // through a prefix AND of the bits below, so that no carry ripples.
  assign current_high  = current_word[COUNT_BITS-1:DELTA_BITS];
  assign ones_below[0] = 1'b1;

  for (genvar i = 1; i < HIGH_BITS; i++) begin : gen_upper
    assign ones_below[i] = &current_high[i-1:0];
  end

  assign high_sum = current_high ^ ({HIGH_BITS{low_sum[DELTA_BITS]}} & ones_below);

  // The stored check bits ride along so that a poisoned slot is written
  // back exactly as read.
  always_ff @(posedge sum_clk) begin
    sum_check  <= current_word[WORD_BITS-1:COUNT_BITS];
    sum_poison <= current_poison & ~clear;
    if (clear) begin
      sum_count <= '0;
    end else begin
      sum_count <= {high_sum, low_sum[DELTA_BITS-1:0]};
    end
  end

  // ---------------------------------------------------------------
  // B4: encode
  // ---------------------------------------------------------------
  mib_secded_encode u_encode (
    .data  (sum_count),
    .check (encoded)
  );

  assign write_word = sum_poison ? {sum_check, sum_count} : {encoded, sum_count};

endmodule
