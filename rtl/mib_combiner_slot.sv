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

  input  logic                  enable,
  input  logic                  accumulate,
  input  logic                  first,
  input  logic                  hit,
  input  logic [DELTA_BITS-1:0] sum,
  output logic [DELTA_BITS-1:0] octets,

  output logic [DELTA_BITS-1:0] frame_delta,
  output logic [DELTA_BITS-1:0] octet_delta
);

  // The gate opens for every vector that hits the slot or starts a batch.
  // Accept arrives late from the octet carry, so it holds the registers
  // at their D inputs rather than closing the gate.
  logic                  slot_clk;
  logic                  update;
  logic [FRAME_BITS-1:0] frames;
  logic [FRAME_BITS-1:0] frames_buffered;

  mib_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  assign update = accumulate & (hit | first);

  always_ff @(posedge slot_clk) begin
    if (update) begin
      frames <= first ? FRAME_BITS'(hit) : frames + 1'b1;
    end
  end

  always_ff @(posedge move_clk) begin
    frames_buffered <= frames;
  end

  assign frame_delta = DELTA_BITS'(frames_buffered);

  if (OCTETS) begin : g_octets
    logic [DELTA_BITS-1:0] octets_buffered;

    always_ff @(posedge slot_clk) begin
      if (update) begin
        octets <= hit ? sum : '0;
      end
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
