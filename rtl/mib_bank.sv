// ======================================================================
// mib_bank.sv                   Counter bank partition
// ======================================================================
module mib_bank
  import mib_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    delta_valid,
  input  logic [ROW_BITS-1:0]     delta_row,
  input  logic [DELTA_VECTOR-1:0] delta_data,
  output logic                    delta_credit,
  input  logic                    req_valid,
  input  logic                    req_clear,
  input  logic [ROW_BITS-1:0]     req_row,
  input  logic [SLOT_BITS-1:0]    req_slot,
  output logic                    rsp_valid,
  output logic [WORD_BITS-1:0]    rsp_data,
  input  logic                    scan_en,
  input  logic [BANK_CHAINS-1:0]  scan_in,
  output logic [BANK_CHAINS-1:0]  scan_out
);

  localparam int ENTRIES        = CREDITS;
  localparam int USED_BITS      = SLOTS * DELTA_BITS;
  localparam int RESPONSE_DELAY = 4;

  // ---------------------------------------------------------------
  // Reset and sweep
  // ---------------------------------------------------------------
  logic                reset;
  logic                sweep_active;
  logic [ROW_BITS-1:0] sweep_row;
  logic                sweeping;
  logic                sweep_done;
  logic [1:0]          startup_credits;
  logic                read_cycle;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  assign sweeping   = sweep_active & ~reset;
  assign sweep_done = sweeping & (sweep_row == ROW_BITS'(ROWS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_row    <= '0;
    end else if (sweep_active) begin
      sweep_active <= ~sweep_done;
      sweep_row    <= sweep_row + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      startup_credits <= '0;
    end else if (sweep_done) begin
      startup_credits <= 2'(CREDITS);
    end else if (startup_credits != '0) begin
      startup_credits <= startup_credits - 1'b1;
    end
  end

  // Frame phase, high in the cycle before a read edge
  always_ff @(posedge clk) begin
    if (reset) begin
      read_cycle <= 1'b0;
    end else begin
      read_cycle <= ~read_cycle;
    end
  end

  // ---------------------------------------------------------------
  // Input queue
  // ---------------------------------------------------------------
  logic [ENTRIES-1:0]   entry_valid;
  logic [ENTRIES-1:0]   write_pointer;
  logic [ENTRIES-1:0]   head_pointer;
  logic [ROW_BITS-1:0]  entry_row  [ENTRIES];
  logic [USED_BITS-1:0] entry_data [ENTRIES];
  logic                 head_valid;
  logic [ROW_BITS-1:0]  head_row;
  logic [USED_BITS-1:0] head_deltas;
  logic                 read_update;

  for (genvar k = 0; k < ENTRIES; k++) begin : gen_entry
    logic                 entry_write;
    logic                 entry_clk;
    logic [ROW_BITS-1:0]  stored_row;
    logic [USED_BITS-1:0] stored_data;

    assign entry_write = delta_valid & write_pointer[k];

    mib_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_row  <= delta_row;
      stored_data <= delta_data[USED_BITS-1:0];
    end

    assign entry_row[k]  = stored_row;
    assign entry_data[k] = stored_data;
  end

  // Pointers are one-hot
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid   <= '0;
      write_pointer <= ENTRIES'(1);
      head_pointer  <= ENTRIES'(1);
    end else begin
      entry_valid <= (entry_valid | ({ENTRIES{delta_valid}} & write_pointer))
                   & ~({ENTRIES{read_update}} & head_pointer);
      if (delta_valid) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (read_update) begin
        head_pointer <= {head_pointer[ENTRIES-2:0], head_pointer[ENTRIES-1]};
      end
    end
  end

  always_comb begin
    head_row = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      head_row = head_row | (entry_row[k] & {ROW_BITS{head_pointer[k]}});
    end
  end

  assign head_valid = |(entry_valid & head_pointer);

  // ---------------------------------------------------------------
  // Register request
  // ---------------------------------------------------------------
  logic                 request_clk;
  logic                 request_pending;
  logic                 request_clear;
  logic [ROW_BITS-1:0]  request_row;
  logic [SLOT_BITS-1:0] request_slot;
  logic                 read_request;

  mib_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_clear <= req_clear;
    request_row   <= req_row;
    request_slot  <= req_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_pending <= 1'b0;
    end else if (req_valid) begin
      request_pending <= 1'b1;
    end else if (read_request) begin
      request_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // B0: read select
  // ---------------------------------------------------------------
  logic                read_slot;
  logic                read_now;
  logic [ROW_BITS-1:0] read_row;

  assign read_slot    = read_cycle & ~reset & ~sweep_active;
  assign read_request = read_slot & request_pending;
  assign read_update  = read_slot & ~request_pending & head_valid;
  assign read_now     = read_request | read_update;
  assign read_row     = request_pending ? request_row : head_row;

  // Deltas of the freed entry, zero for a register request
  always_comb begin
    head_deltas = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      head_deltas = head_deltas
                  | (entry_data[k] & {USED_BITS{head_pointer[k] & ~request_pending}});
    end
  end

  // ---------------------------------------------------------------
  // B1: SRAM read, stage registers
  // ---------------------------------------------------------------
  logic                 read_clk;
  logic [USED_BITS-1:0] deltas;
  logic [ROW_BITS-1:0]  stage2_row;
  logic                 stage2_forward;
  logic                 stage2_clear;
  logic                 stage2_valid;
  logic [ROW_BITS-1:0]  stage3_row;
  logic                 stage3_clear;
  logic                 stage3_valid;
  logic [ROW_BITS-1:0]  stage4_row;
  logic                 stage4_valid;

  mib_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_now),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // An update read two cycles after another of the same row takes the
  // sum register, because that row is written one cycle after this read.
  always_ff @(posedge read_clk) begin
    deltas         <= head_deltas;
    stage2_row     <= read_row;
    stage2_forward <= stage3_valid & (read_row == stage3_row);
    stage2_clear   <= read_request & request_clear;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage2_valid <= read_now;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // ---------------------------------------------------------------
  // B2 and B3: slot datapaths
  // ---------------------------------------------------------------
  logic                  current_clk;
  logic                  sum_clk;
  logic                  sum_enable;
  logic [RAM_BITS-1:0]   ram_read  [RAMS];
  logic [RAM_BITS-1:0]   ram_wdata [RAMS];
  logic [CHECK_BITS-1:0] slot_syndrome [ROW_SLOTS];
  logic [WORD_BITS-1:0]  slot_word     [ROW_SLOTS];
  logic [ROW_SLOTS-1:0]  slot_poison;
  logic [CHECK_BITS-1:0] requested_syndrome;

  // The sum register also loads during reset, when every slot is cleared,
  // so that the sweep writes zero words with valid check bits.
  assign sum_enable = stage3_valid | reset;

  mib_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  mib_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  for (genvar s = 0; s < ROW_SLOTS; s++) begin : gen_slot
    localparam int RAM    = s % RAMS;
    localparam int OFFSET = (s / RAMS) * WORD_BITS;

    if (s < SLOTS) begin : gen_used
      logic slot_clear;

      assign slot_clear = reset | (stage3_clear & (request_slot == SLOT_BITS'(s)));

      mib_bank_slot u_slot (
        .current_clk    (current_clk),
        .sum_clk        (sum_clk),
        .read_word      (ram_read[RAM][OFFSET +: WORD_BITS]),
        .forward        (stage2_forward),
        .delta          (deltas[s*DELTA_BITS +: DELTA_BITS]),
        .clear          (slot_clear),
        .syndrome       (slot_syndrome[s]),
        .current_word   (slot_word[s]),
        .current_poison (slot_poison[s]),
        .write_word     (ram_wdata[RAM][OFFSET +: WORD_BITS])
      );
    end else begin : gen_unused
      assign slot_syndrome[s]                    = '0;
      assign slot_word[s]                        = '0;
      assign slot_poison[s]                      = 1'b0;
      assign ram_wdata[RAM][OFFSET +: WORD_BITS] = '0;
    end
  end

  // A forwarded slot carries no syndrome of its own
  always_ff @(posedge current_clk) begin
    stage3_row   <= stage2_row;
    stage3_clear <= stage2_clear;
    if (stage2_forward) begin
      requested_syndrome <= '0;
    end else begin
      requested_syndrome <= slot_syndrome[request_slot];
    end
  end

  always_ff @(posedge sum_clk) begin
    stage4_row <= stage3_row;
  end

  // ---------------------------------------------------------------
  // B4 and sweep: SRAM access
  // ---------------------------------------------------------------
  logic                ram_enable;
  logic                ram_write;
  logic [ROW_BITS-1:0] ram_row;

  assign ram_enable = sweeping | stage4_valid | read_now;
  assign ram_write  = sweeping | stage4_valid;

  always_comb begin
    if (sweeping) begin
      ram_row = sweep_row;
    end else if (stage4_valid) begin
      ram_row = stage4_row;
    end else begin
      ram_row = read_row;
    end
  end

  mib_row_ram u_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .row        (ram_row),
    .write_data (ram_wdata[0]),
    .read_data  (ram_read[0])
  );

  mib_row_ram u_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .row        (ram_row),
    .write_data (ram_wdata[1]),
    .read_data  (ram_read[1])
  );

  mib_row_ram u_ram2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .row        (ram_row),
    .write_data (ram_wdata[2]),
    .read_data  (ram_read[2])
  );

  mib_row_ram u_ram3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .row        (ram_row),
    .write_data (ram_wdata[3]),
    .read_data  (ram_read[3])
  );

  // ---------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      delta_credit <= 1'b0;
    end else begin
      delta_credit <= read_update | (startup_credits != '0);
    end
  end

  // ---------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------
  logic                   response_clk;
  logic [RESPONSE_DELAY-1:0] response_delay;
  logic [WORD_BITS-1:0]   selected_word;
  logic                   selected_poison;
  logic [CHECK_BITS-1:0]  selected_encoded;
  logic [CHECK_BITS-1:0]  stored_syndrome;

  // The response register loads 4 cycles after the request register in
  // both frame phases. An early read leaves its row in the current-row
  // register for two cycles, since the next read is a frame later.
  always_ff @(posedge clk) begin
    if (reset) begin
      response_delay <= '0;
      rsp_valid      <= 1'b0;
    end else begin
      response_delay <= {response_delay[RESPONSE_DELAY-2:0], req_valid};
      rsp_valid      <= response_delay[RESPONSE_DELAY-1];
    end
  end

  assign selected_word   = slot_word[request_slot];
  assign selected_poison = slot_poison[request_slot];

  // Syndrome of a poisoned slot, recomputed from its stored word because
  // a forwarded slot has no syndrome from B2.
  mib_secded_encode u_response_encode (
    .data  (selected_word[COUNT_BITS-1:0]),
    .check (selected_encoded)
  );

  assign stored_syndrome = selected_word[WORD_BITS-1:COUNT_BITS] ^ selected_encoded;

  mib_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_delay[RESPONSE_DELAY-1]),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data[COUNT_BITS-1:0] <= selected_word[COUNT_BITS-1:0];
    if (selected_poison) begin
      rsp_data[WORD_BITS-1:COUNT_BITS] <= stored_syndrome;
    end else begin
      rsp_data[WORD_BITS-1:COUNT_BITS] <= requested_syndrome;
    end
  end

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
