// ======================================================================
// mib_intake.sv                 Status intake for four streams
// ======================================================================
module mib_intake
  import mib_pkg::*;
#(
  localparam int ENTRY_BITS   = ERRORS_LSB + ERRORS_BITS,
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH),
  localparam int STREAM_BITS  = $clog2(STREAMS_PER_IN),
  localparam int ADDRESS_BITS = STREAM_BITS + POINTER_BITS
) (
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     ready_reset,
  input  logic                                     engine_up,
  input  logic                                     scan_en,

  input  logic [STREAMS_PER_IN-1:0]                status_valid,
  output logic [STREAMS_PER_IN-1:0]                status_ready,
  input  logic [STREAMS_PER_IN*VECTOR_BITS-1:0]    status_data,

  output logic [STREAMS_PER_IN-1:0][POINTER_BITS-1:0] fill,
  output logic [STREAMS_PER_IN-1:0][POINTER_BITS-1:0] read_pointer,
  input  logic [STREAMS_PER_IN-1:0]                pop,
  input  logic                                     read_enable,
  input  logic [ADDRESS_BITS-1:0]                  read_address,
  output logic [ENTRY_BITS-1:0]                    read_data
);

  // ---------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------
  logic [STREAMS_PER_IN-1:0]                  capture;
  logic [STREAMS_PER_IN-1:0]                  input_clk;
  logic [STREAMS_PER_IN-1:0][ENTRY_BITS-1:0]  entry;

  assign capture = status_valid & status_ready;

  for (genvar stream = 0; stream < STREAMS_PER_IN; stream++) begin : g_input
    localparam int RESERVED_MSB = RESERVED_LSB + RESERVED_BITS - 1;
    localparam int KIND3        = ERRORS_LSB + ERRORS_BITS - 1;

    logic [VECTOR_BITS-1:0] status_masked;
    logic [VECTOR_BITS-1:0] vector;

    // The MACs drive arbitrary data while valid is low. Masking it at the
    // pin keeps the hold cells and the register's D pins quiet then.
    assign status_masked = status_data[stream*VECTOR_BITS +: VECTOR_BITS] & {VECTOR_BITS{status_valid[stream]}};

    mib_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (capture[stream]),
      .test_enable (scan_en),
      .gated_clk   (input_clk[stream])
    );

    always_ff @(posedge input_clk[stream]) begin
      vector <= status_masked;
    end

    // Nonzero reserved bits are stored as error kind 3, so the FIFO
    // word keeps only bits 28:0 of the vector.
    assign entry[stream][KIND3-1:0] = vector[KIND3-1:0];
    assign entry[stream][KIND3]     = vector[KIND3] | (|vector[RESERVED_MSB:RESERVED_LSB]);
  end

  // ---------------------------------------------------------------
  // Write arbitration
  // ---------------------------------------------------------------
  logic [STREAMS_PER_IN-1:0] held;
  logic [STREAMS_PER_IN-1:0] grant;
  logic [STREAM_BITS-1:0]    grant_stream;
  logic [STREAM_BITS-1:0]    last_grant;
  logic                      write_enable;

  always_comb begin
    grant        = '0;
    grant_stream = last_grant;
    for (int step = 1; step <= STREAMS_PER_IN; step++) begin
      if (grant == '0 && held[STREAM_BITS'(last_grant + step)]) begin
        grant_stream        = STREAM_BITS'(last_grant + step);
        grant[grant_stream] = 1'b1;
      end
    end
  end

  assign write_enable = |held;

  // ---------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------
  logic [STREAMS_PER_IN-1:0][POINTER_BITS-1:0] write_pointer;
  logic [FIFO_BITS-1:0]                        fifo_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [FIFO_BITS-1:0]                        fifo_read_data;
  // verilator lint_on UNUSEDSIGNAL

  assign fifo_write_data = FIFO_BITS'(entry[grant_stream]);
  assign read_data       = fifo_read_data[ENTRY_BITS-1:0];

  mib_fifo_ram u_fifo (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address ({grant_stream, write_pointer[grant_stream]}),
    .write_data    (fifo_write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (fifo_read_data)
  );

  // ---------------------------------------------------------------
  // Held flags
  // ---------------------------------------------------------------
  // The held flags take an arriving vector in its own cycle, so they
  // stay on the free clock and the unit gate needs no port term.
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else begin
      held <= capture | (held & ~grant);
    end
  end

  // ---------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------
  // A pop needs a word in the FIFO, so the pointers and fill change only
  // while a vector is held or some fill is nonzero.
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = reset | ~engine_up | (|held) | (|fill);

  mib_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------
  // Pointers and fill
  // ---------------------------------------------------------------
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      last_grant    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (write_enable) begin
        last_grant <= grant_stream;
      end
      for (int stream = 0; stream < STREAMS_PER_IN; stream++) begin
        if (grant[stream]) begin
          write_pointer[stream] <= write_pointer[stream] + 1'b1;
        end
        if (pop[stream]) begin
          read_pointer[stream] <= read_pointer[stream] + 1'b1;
        end
        if (grant[stream] != pop[stream]) begin
          fill[stream] <= grant[stream] ? fill[stream] + 1'b1 : fill[stream] - 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------
  // Ready also stays low while the input register waits for the write
  // port. Within the traffic contract no vector arrives then, and a
  // stream sending faster would otherwise overwrite its held vector.
  logic [STREAMS_PER_IN-1:0] room;
  logic [STREAMS_PER_IN-1:0] ready_next;

  for (genvar stream = 0; stream < STREAMS_PER_IN; stream++) begin : g_ready
    assign room[stream]       = pop[stream] | (({1'b0, fill[stream]} + 5'(held[stream])) < 5'(FIFO_DEPTH - 1));
    assign ready_next[stream] = engine_up & ~capture[stream] & (~held[stream] | grant[stream]) & room[stream];
  end

  always_ff @(posedge clk) begin
    if (ready_reset) begin
      status_ready <= '0;
    end else begin
      status_ready <= ready_next;
    end
  end

endmodule
