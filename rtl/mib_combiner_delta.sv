// ======================================================================
// mib_combiner_delta.sv         Vector decode, accumulators, output buffer
// ======================================================================
module mib_combiner_delta
  import mib_pkg::*;
#(
  localparam int ENTRY_BITS = ERRORS_LSB + ERRORS_BITS
) (
  input  logic                                clk,
  input  logic                                unit_clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                freeze,
  input  logic                                fetch_valid,
  input  logic                                fetch_first,
  input  logic [ENTRY_BITS-1:CAST_LSB]        fetch_vector,

  input  logic [ENTRY_BITS-1:0]               vector,
  input  logic                                accumulate,
  input  logic                                first,
  output logic                                total_carry,

  input  logic                                move,
  output logic [BANKS-1:0][DELTA_VECTOR-1:0]  deltas
);

  localparam int CODES      = 2**PRIORITY_BITS;
  localparam int CAST_SLOT  = 1;
  localparam int SIZE_SLOT  = 4;
  localparam int ERROR_SLOT = 12;

  // ---------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------
  typedef struct packed {
    logic [ROW_SLOTS-1:0] class_slots;
    logic [CODES-1:0]     priority_codes;
    logic [CODES-1:0]     queue_codes;
  } slot_select_t;

  // Slot 0 counts every vector, and cast 3 hits no slot
  function automatic slot_select_t decode(logic [ENTRY_BITS-1:CAST_LSB] entry);
    logic [CAST_BITS-1:0]     entry_cast;
    logic [PRIORITY_BITS-1:0] entry_priority;
    logic [QUEUE_BITS-1:0]    entry_queue;
    logic [SIZE_BITS-1:0]     entry_size;
    logic [ROW_SLOTS-1:0]     class_slots;
    logic [CODES-1:0]         priority_codes;
    logic [CODES-1:0]         queue_codes;

    entry_cast     = entry[CAST_LSB     +: CAST_BITS];
    entry_priority = entry[PRIORITY_LSB +: PRIORITY_BITS];
    entry_queue    = entry[QUEUE_LSB    +: QUEUE_BITS];
    entry_size     = entry[SIZE_LSB     +: SIZE_BITS];

    class_slots                            = '0;
    class_slots[0]                         = 1'b1;
    class_slots[CAST_SLOT]                 = (entry_cast == CAST_UNICAST);
    class_slots[CAST_SLOT + 1]             = (entry_cast == CAST_MULTICAST);
    class_slots[CAST_SLOT + 2]             = (entry_cast == CAST_BROADCAST);
    class_slots[ERROR_SLOT +: ERRORS_BITS] = entry[ERRORS_LSB +: ERRORS_BITS];
    for (int code = 0; code < 2**SIZE_BITS; code++) begin
      class_slots[SIZE_SLOT + code] = (entry_size == SIZE_BITS'(code));
    end
    for (int code = 0; code < CODES; code++) begin
      priority_codes[code] = (entry_priority == PRIORITY_BITS'(code));
      queue_codes[code]    = (entry_queue == QUEUE_BITS'(code));
    end
    return {class_slots, priority_codes, queue_codes};
  endfunction

  logic [LENGTH_BITS-1:0]   length;
  logic [CAST_BITS-1:0]     cast;
  logic [PRIORITY_BITS-1:0] priority_code;
  logic [QUEUE_BITS-1:0]    queue;
  logic [SIZE_BITS-1:0]     size_class;
  slot_select_t             hit;
  slot_select_t             fetch_hit;
  slot_select_t             enable;

  assign length        = vector[LENGTH_LSB   +: LENGTH_BITS];
  assign cast          = vector[CAST_LSB     +: CAST_BITS];
  assign priority_code = vector[PRIORITY_LSB +: PRIORITY_BITS];
  assign queue         = vector[QUEUE_LSB    +: QUEUE_BITS];
  assign size_class    = vector[SIZE_LSB     +: SIZE_BITS];
  assign hit           = decode(vector[ENTRY_BITS-1:CAST_LSB]);
  assign fetch_hit     = decode(fetch_vector);

  // Slot gate enables are decoded a cycle early from the SRAM output and
  // track the vector register, so each gate is driven straight from a flop.
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      enable <= '0;
    end else if (!freeze) begin
      enable <= fetch_valid ? (fetch_hit | {$bits(slot_select_t){fetch_first}}) : '0;
    end
  end

  // ---------------------------------------------------------------
  // Octet sums
  // ---------------------------------------------------------------
  // A vector hits exactly one slot of each of the cast, size, priority
  // and queue groups, so each group shares one adder. The four error
  // slots can be hit together and keep an adder each.
  logic [DELTA_BITS-1:0]                  class_octets    [ROW_SLOTS];
  logic [DELTA_BITS-1:0]                  priority_octets [CODES];
  logic [DELTA_BITS-1:0]                  queue_octets    [CODES];
  logic [SLOT_BITS-1:0]                   cast_index;
  logic [SLOT_BITS-1:0]                   size_index;
  logic [DELTA_BITS:0]                    total_sum;
  logic [DELTA_BITS-1:0]                  cast_sum;
  logic [DELTA_BITS-1:0]                  size_sum;
  logic [DELTA_BITS-1:0]                  priority_sum;
  logic [DELTA_BITS-1:0]                  queue_sum;
  logic [ERRORS_BITS-1:0][DELTA_BITS-1:0] error_sum;

  assign cast_index = SLOT_BITS'(CAST_SLOT) + SLOT_BITS'(cast);
  assign size_index = SLOT_BITS'(SIZE_SLOT) + SLOT_BITS'(size_class);

  assign total_sum    = {1'b0, first ? '0 : class_octets[0]} + {1'b0, length};
  assign cast_sum     = (first ? '0 : class_octets[cast_index]) + length;
  assign size_sum     = (first ? '0 : class_octets[size_index]) + length;
  assign priority_sum = (first ? '0 : priority_octets[priority_code]) + length;
  assign queue_sum    = (first ? '0 : queue_octets[queue]) + length;
  assign total_carry  = total_sum[DELTA_BITS];

  for (genvar kind = 0; kind < ERRORS_BITS; kind++) begin : g_error
    assign error_sum[kind] = (first ? '0 : class_octets[ERROR_SLOT + kind]) + length;
  end

  // ---------------------------------------------------------------
  // Accumulators and output buffer
  // ---------------------------------------------------------------
  logic move_clk;

  mib_clock_gate u_move_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  // Banks 0 and 1 share the class slots
  for (genvar slot = 0; slot < ROW_SLOTS; slot++) begin : g_class
    localparam int BASE = slot * DELTA_BITS;

    if (slot >= SLOTS) begin : g_absent
      assign class_octets[slot]            = '0;
      assign deltas[0][BASE +: DELTA_BITS] = '0;
      assign deltas[1][BASE +: DELTA_BITS] = '0;
    end else begin : g_present
      logic [DELTA_BITS-1:0] sum;

      if (slot == 0) begin : g_total
        assign sum = total_sum[DELTA_BITS-1:0];
      end else if (slot < SIZE_SLOT) begin : g_cast
        assign sum = cast_sum;
      end else if (slot < ERROR_SLOT) begin : g_size
        assign sum = size_sum;
      end else begin : g_error
        assign sum = error_sum[slot - ERROR_SLOT];
      end

      mib_combiner_slot u_slot (
        .clk         (clk),
        .move_clk    (move_clk),
        .scan_en     (scan_en),
        .enable      (enable.class_slots[slot]),
        .accumulate  (accumulate),
        .first       (first),
        .hit         (hit.class_slots[slot]),
        .sum         (sum),
        .octets      (class_octets[slot]),
        .frame_delta (deltas[0][BASE +: DELTA_BITS]),
        .octet_delta (deltas[1][BASE +: DELTA_BITS])
      );
    end
  end

  // Code p of priority (bank 2) or queue (bank 3) counts frames in
  // slot 2p and octets in slot 2p + 1.
  for (genvar code = 0; code < CODES; code++) begin : g_code
    localparam int FRAME_BASE = 2 * code * DELTA_BITS;
    localparam int OCTET_BASE = FRAME_BASE + DELTA_BITS;

    if (2 * code >= SLOTS) begin : g_absent
      assign priority_octets[code] = '0;
      assign queue_octets[code]    = '0;
      assign deltas[2][FRAME_BASE +: 2*DELTA_BITS] = '0;
      assign deltas[3][FRAME_BASE +: 2*DELTA_BITS] = '0;
    end else begin : g_present
      mib_combiner_slot #(.OCTETS(2 * code + 1 < SLOTS)) u_priority (
        .clk         (clk),
        .move_clk    (move_clk),
        .scan_en     (scan_en),
        .enable      (enable.priority_codes[code]),
        .accumulate  (accumulate),
        .first       (first),
        .hit         (hit.priority_codes[code]),
        .sum         (priority_sum),
        .octets      (priority_octets[code]),
        .frame_delta (deltas[2][FRAME_BASE +: DELTA_BITS]),
        .octet_delta (deltas[2][OCTET_BASE +: DELTA_BITS])
      );

      mib_combiner_slot #(.OCTETS(2 * code + 1 < SLOTS)) u_queue (
        .clk         (clk),
        .move_clk    (move_clk),
        .scan_en     (scan_en),
        .enable      (enable.queue_codes[code]),
        .accumulate  (accumulate),
        .first       (first),
        .hit         (hit.queue_codes[code]),
        .sum         (queue_sum),
        .octets      (queue_octets[code]),
        .frame_delta (deltas[3][FRAME_BASE +: DELTA_BITS]),
        .octet_delta (deltas[3][OCTET_BASE +: DELTA_BITS])
      );
    end
  end

endmodule
