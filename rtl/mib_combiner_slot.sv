// ======================================================================
// mib_combiner_slot.sv          Frame and octet accumulator pair
// ======================================================================
module mib_combiner_slot
  import mib_pkg::*;
#(
  parameter  bit OCTETS     = 1'b1,
  localparam int FRAME_BITS = $clog2(BATCH_MAX + 1)
) (
  input  logic                  clk,
  input  logic                  move_clk,
  input  logic                  scan_en,

  input  logic                  accumulate,
  input  logic                  first,
  input  logic                  hit,
  input  logic [DELTA_BITS-1:0] sum,
  output logic [DELTA_BITS-1:0] octets,

  output logic [DELTA_BITS-1:0] frame_delta,
  output logic [DELTA_BITS-1:0] octet_delta
);

  // A slot is clocked only when the vector hits it or a batch starts,
  // so between those edges it needs no hold path.
  logic                  slot_clk;
  logic [FRAME_BITS-1:0] frames;
  logic [FRAME_BITS-1:0] frames_buffered;

  mib_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (accumulate & (hit | first)),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    frames <= first ? FRAME_BITS'(hit) : frames + 1'b1;
  end

  always_ff @(posedge move_clk) begin
    frames_buffered <= frames;
  end

  assign frame_delta = DELTA_BITS'(frames_buffered);

  if (OCTETS) begin : g_octets
    logic [DELTA_BITS-1:0] octets_buffered;

    always_ff @(posedge slot_clk) begin
      octets <= hit ? sum : '0;
    end

    always_ff @(posedge move_clk) begin
      octets_buffered <= octets;
    end

    assign octet_delta = octets_buffered;
  end else begin : g_frames_only
    assign octets      = '0;
    assign octet_delta = '0;
  end

endmodule
