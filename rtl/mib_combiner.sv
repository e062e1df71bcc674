// ======================================================================
// mib_combiner.sv               Batch reader and delta vector source
// ======================================================================
module mib_combiner
  import mib_pkg::*;
#(
  parameter  int INDEX        = 0,
  localparam int ENTRY_BITS   = ERRORS_LSB + ERRORS_BITS,
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH),
  localparam int STREAM_BITS  = $clog2(STREAMS_PER_IN),
  localparam int ADDRESS_BITS = STREAM_BITS + POINTER_BITS,
  localparam int BANK_BITS    = $clog2(BANKS)
) (
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        engine_up,
  input  logic                                        scan_en,

  input  logic [STREAMS_PER_IN-1:0][POINTER_BITS-1:0] fill,
  input  logic [STREAMS_PER_IN-1:0][POINTER_BITS-1:0] read_pointer,
  output logic [STREAMS_PER_IN-1:0]                   pop,
  output logic                                        read_enable,
  output logic [ADDRESS_BITS-1:0]                     read_address,
  input  logic [ENTRY_BITS-1:0]                       read_data,

  output logic                                        send_valid,
  output logic [BANK_BITS-1:0]                        send_bank,
  output logic [STREAM_BITS+BANK_BITS-1:0]            send_row,
  output logic [BANKS-1:0][DELTA_VECTOR-1:0]          send_data,
  input  logic                                        send_grant
);

  localparam int TIMER_BITS = $clog2(FLUSH_LIMIT) + 1;
  localparam int LEFT_BITS  = $clog2(BATCH_MAX);

  // ---------------------------------------------------------------
  // Pipeline state
  // ---------------------------------------------------------------
  // Batch reader
  logic                    read_active;
  logic [STREAM_BITS-1:0]  read_stream;
  logic [POINTER_BITS-1:0] read_offset;
  logic [LEFT_BITS-1:0]    read_left;
  logic                    read_first;

  // SRAM read in flight
  logic                    fetch_valid;
  logic [STREAM_BITS-1:0]  fetch_stream;
  logic                    fetch_first;
  logic                    fetch_last;

  // Vector register
  logic                    vector_valid;
  logic [STREAM_BITS-1:0]  vector_stream;
  logic                    vector_first;
  logic                    vector_last;
  logic [ENTRY_BITS-1:0]   vector;

  // Accumulators and buffer
  logic                    complete;
  logic                    discard;
  logic [STREAM_BITS-1:0]  batch_stream;
  logic                    close_valid;
  logic [STREAM_BITS-1:0]  close_stream;
  logic                    buffer_valid;
  logic [BANK_BITS-1:0]    buffer_step;
  logic [STREAM_BITS-1:0]  buffer_stream;

  // ---------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------
  // The control registers and the slot enables run on this clock. The
  // vector, move and slot gates stay on the free clock, one gate level
  // like every other data register, since a second level made the tree
  // builder delay the shallow branches. Their enables imply an open unit
  // gate. A vector stays in its stream's fill until it is
  // popped or read again, so the fill term covers the reader, the SRAM
  // read and the vector register. The age timers clear one cycle after
  // the last pop of their stream, and that pop closes a batch, so
  // complete holds the gate open for them.
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = reset | ~engine_up | (|fill) | complete | buffer_valid;

  mib_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------
  // Accumulate stage
  // ---------------------------------------------------------------
  logic freeze;
  logic serve;
  logic live;
  logic total_carry;
  logic overflow;
  logic accept;
  logic close;
  logic move;

  // A new batch waits in the vector register, with the reader and the
  // SRAM output held, until the previous batch has left the buffer.
  // Reads issued past an early close are dropped until the next batch
  // starts, since that vector and the ones after it stay in the FIFO.
  assign freeze   = vector_valid & vector_first & complete & buffer_valid;
  assign serve    = vector_valid & ~freeze;
  assign live     = serve & ~(discard & ~vector_first);
  assign overflow = live & ~vector_first & total_carry;
  assign accept   = live & ~overflow;
  assign close    = (accept & vector_last) | overflow;
  assign move     = complete & ~buffer_valid;

  for (genvar stream = 0; stream < STREAMS_PER_IN; stream++) begin : g_pop
    assign pop[stream] = accept & (vector_stream == STREAM_BITS'(stream));
  end

  mib_combiner_delta u_delta (
    .clk          (clk),
    .unit_clk     (unit_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .freeze       (freeze),
    .fetch_valid  (fetch_valid),
    .fetch_first  (fetch_first),
    .fetch_vector (read_data[ENTRY_BITS-1:CAST_LSB]),
    .vector       (vector),
    .accumulate   (accept),
    .first        (vector_first),
    .total_carry  (total_carry),
    .move         (move),
    .deltas       (send_data)
  );

  // ---------------------------------------------------------------
  // Stream selection
  // ---------------------------------------------------------------
  logic [STREAMS_PER_IN-1:0][TIMER_BITS-1:0] timer;
  logic [STREAMS_PER_IN-1:0]                 busy;
  logic [STREAMS_PER_IN-1:0]                 eligible;
  logic [STREAM_BITS-1:0]                    last_select;
  logic [STREAM_BITS-1:0]                    select_stream;
  logic                                      select_valid;
  logic                                      abort;
  logic                                      last_read;
  logic                                      start;
  logic [POINTER_BITS-1:0]                   select_fill;
  logic [LEFT_BITS-1:0]                      select_left;

  // A stream with vectors still in the pipeline has pops pending, so
  // its fill and read pointer are not yet valid for a new batch.
  for (genvar stream = 0; stream < STREAMS_PER_IN; stream++) begin : g_eligible
    localparam logic [STREAM_BITS-1:0] ID = STREAM_BITS'(stream);

    assign busy[stream]     = (read_active & (read_stream == ID))
                            | (fetch_valid & (fetch_stream == ID))
                            | (vector_valid & (vector_stream == ID));
    assign eligible[stream] = ~busy[stream]
                            & ((fill[stream] >= POINTER_BITS'(BATCH_MAX))
                            | (timer[stream][TIMER_BITS-1] & (fill[stream] != '0)));
  end

  always_comb begin
    select_valid  = 1'b0;
    select_stream = last_select;
    for (int step = 1; step <= STREAMS_PER_IN; step++) begin
      if (!select_valid && eligible[STREAM_BITS'(last_select + step)]) begin
        select_valid  = 1'b1;
        select_stream = STREAM_BITS'(last_select + step);
      end
    end
  end

  assign select_fill = fill[select_stream];
  assign select_left = (select_fill >= POINTER_BITS'(BATCH_MAX)) ? LEFT_BITS'(BATCH_MAX - 1) : LEFT_BITS'(select_fill - 1'b1);

  assign abort       = close_valid & read_active & (read_stream == close_stream);
  assign last_read   = read_left == '0;
  assign read_enable = read_active & ~freeze & ~abort;
  assign start       = ~freeze & select_valid & (~read_active | abort | last_read);

  assign read_address = {read_stream, read_offset};

  // ---------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      last_select  <= '0;
      read_active  <= 1'b0;
      fetch_valid  <= 1'b0;
      vector_valid <= 1'b0;
      complete     <= 1'b0;
      discard      <= 1'b0;
      close_valid  <= 1'b0;
      buffer_valid <= 1'b0;
      buffer_step  <= '0;
    end else begin
      if (start) begin
        last_select <= select_stream;
      end

      if (start) begin
        read_active <= 1'b1;
      end else if (read_enable ? last_read : abort) begin
        read_active <= 1'b0;
      end

      if (!freeze) begin
        fetch_valid  <= read_enable;
        vector_valid <= fetch_valid;
      end

      complete    <= close | (complete & ~move);
      discard     <= overflow | (discard & ~(serve & vector_first));
      close_valid <= overflow;

      if (move) begin
        buffer_valid <= 1'b1;
      end else if (send_grant && buffer_step == BANK_BITS'(BANKS - 1)) begin
        buffer_valid <= 1'b0;
      end

      if (send_grant) begin
        buffer_step <= buffer_step + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Reader, tag and stream registers
  // ---------------------------------------------------------------
  always_ff @(posedge unit_clk) begin
    if (start) begin
      read_stream <= select_stream;
      read_offset <= read_pointer[select_stream];
      read_left   <= select_left;
      read_first  <= 1'b1;
    end else if (read_enable) begin
      read_offset <= read_offset + 1'b1;
      read_left   <= read_left - 1'b1;
      read_first  <= 1'b0;
    end

    if (read_enable) begin
      fetch_stream <= read_stream;
      fetch_first  <= read_first;
      fetch_last   <= last_read;
    end

    if (fetch_valid && !freeze) begin
      vector_stream <= fetch_stream;
      vector_first  <= fetch_first;
      vector_last   <= fetch_last;
    end

    if (accept && vector_first) begin
      batch_stream <= vector_stream;
    end

    if (overflow) begin
      close_stream <= vector_stream;
    end

    if (move) begin
      buffer_stream <= batch_stream;
    end
  end

  // ---------------------------------------------------------------
  // Vector register
  // ---------------------------------------------------------------
  logic vector_clk;

  mib_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (fetch_valid & ~freeze),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector <= read_data;
  end

  // ---------------------------------------------------------------
  // Age timers
  // ---------------------------------------------------------------
  // A timer stops at the flush limit, and a selected or empty stream
  // restarts it at zero.
  for (genvar stream = 0; stream < STREAMS_PER_IN; stream++) begin : g_timer
    always_ff @(posedge unit_clk) begin
      if (reset || fill[stream] == '0 || (start && select_stream == STREAM_BITS'(stream))) begin
        timer[stream] <= '0;
      end else if (!timer[stream][TIMER_BITS-1]) begin
        timer[stream] <= timer[stream] + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Delta vector output
  // ---------------------------------------------------------------
  assign send_valid = buffer_valid;
  assign send_bank  = BANK_BITS'(INDEX) + buffer_step;
  assign send_row   = {BANK_BITS'(INDEX), buffer_stream};

endmodule
