// ======================================================================
// mib_engine_tb.sv              Self-checking testbench of mib_engine
// ======================================================================
module mib_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mib_pkg::*;
  import mib_tb_pkg::*;

  // ---------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------
  localparam int STREAM_COUNT  = 16;
  localparam int VECTORS_MAX   = 4096;
  localparam int CASE_WORDS    = 32768;
  localparam int COUNTERS      = 1024;
  localparam int FRAME_CYCLES  = 168;        // 25 vectors at 6.72 cycles
  localparam int ERRORS_SHOWN  = 40;
  localparam int FILL_CYCLES   = 400;
  localparam int WINDOW_CYCLES = 1000;

  // ---------------------------------------------------------------
  // Engine ports
  // ---------------------------------------------------------------
  logic         clk;
  logic         mgmt_clk;
  logic         rst_n;
  logic         mgmt_rst_n;
  logic [7:0]   rx_status_valid;
  logic [7:0]   rx_status_ready;
  logic [383:0] rx_status_data;
  logic [7:0]   tx_status_valid;
  logic [7:0]   tx_status_ready;
  logic [383:0] tx_status_data;
  logic         reg_req;
  logic         reg_clear;
  logic [11:0]  reg_addr;
  logic         reg_ack;
  logic [55:0]  reg_rdata;
  logic         reg_error;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  mib_engine dut (
    .clk             (clk),
    .mgmt_clk        (mgmt_clk),
    .rst_n           (rst_n),
    .mgmt_rst_n      (mgmt_rst_n),
    .rx_status_valid (rx_status_valid),
    .rx_status_ready (rx_status_ready),
    .rx_status_data  (rx_status_data),
    .tx_status_valid (tx_status_valid),
    .tx_status_ready (tx_status_ready),
    .tx_status_data  (tx_status_data),
    .reg_req         (reg_req),
    .reg_clear       (reg_clear),
    .reg_addr        (reg_addr),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------
  string  test_name;
  string  case_dir;
  int     seed;
  real    core_period;
  real    mgmt_period;
  real    mgmt_offset;
  real    mgmt_shift;
  int     errors;
  longint watchdog_cycles;

  // ---------------------------------------------------------------
  // Clock edges and reset timelines
  // ---------------------------------------------------------------
  longint cycle;                // clk rising edges so far
  longint mgmt_cycle;           // mgmt_clk rising edges so far
  longint reset_a;              // first clk edge sampling rst_n low
  longint reset_r;              // first clk edge sampling rst_n high
  longint reset_m;              // first mgmt_clk edge sampling mgmt_rst_n low
  longint reset_q;              // first mgmt_clk edge sampling mgmt_rst_n high
  bit     engine_up;
  longint up_cycle;

  // ---------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------
  logic [47:0] stream_vector [0:STREAM_COUNT-1][0:VECTORS_MAX-1];
  int          stream_gap    [0:STREAM_COUNT-1][0:VECTORS_MAX-1];
  longint      stream_start  [0:STREAM_COUNT-1][0:VECTORS_MAX-1];
  int          stream_count  [0:STREAM_COUNT-1];
  int          stream_next   [0:STREAM_COUNT-1];
  int          stream_epoch  [0:STREAM_COUNT-1];
  longint      stream_last   [0:STREAM_COUNT-1];
  bit          offering      [0:STREAM_COUNT-1];
  bit          ready_seen    [0:STREAM_COUNT-1];
  bit          offered_at_up [0:STREAM_COUNT-1];
  bit          traffic_on;
  longint      stream_base;

  longint transfers;
  longint stall_cycles;
  longint ready_low_cycles;
  string  first_ready_low;
  longint window_start;
  longint window_end;
  longint window_transfers;
  longint window_stalls;

  // ---------------------------------------------------------------
  // Counter ledger
  // ---------------------------------------------------------------
  logic [63:0] case_words     [0:CASE_WORDS-1];
  logic [55:0] expect_file    [0:COUNTERS-1];
  logic [55:0] accepted_total [0:COUNTERS-1];
  logic [55:0] cleared        [0:COUNTERS-1];
  logic [55:0] prefix_sum     [0:COUNTERS-1];
  int          prefix_count   [0:COUNTERS-1];
  bit          use_file_totals;

  // ---------------------------------------------------------------
  // Register host and monitor
  // ---------------------------------------------------------------
  int          host_request_id;
  realtime     host_idle_time;
  longint      last_sample_edge;
  bit          poll_on;
  bit          poll_busy;
  int          polls;
  bit          ack_prev;
  bit          req_next;
  int          ack_request;
  int          ack_count;
  logic [55:0] ack_data;
  logic        ack_error;
  longint      req_low_edge;

  // ===============================================================
  // Reporting
  // ===============================================================
  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= ERRORS_SHOWN)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic fail_now(string text);
    fail(text);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL %0d errors", errors);
    $finish;
    forever
      #1;
  endtask

  function automatic real edge_ns(longint edge_index);
    return (edge_index - 0.5) * core_period;
  endfunction

  // ===============================================================
  // Counter map
  // ===============================================================
  function automatic int counter_of(int bank, int row, int slot);
    return bank * 256 + row * 16 + slot;
  endfunction

  function automatic logic [11:0] address_of(int bank, int row, int slot);
    logic [11:0] address;
    address[11:10] = bank[1:0];
    address[9:4]   = row[5:0];
    address[3:0]   = slot[3:0];
    return address;
  endfunction

  function automatic logic [55:0] increment_of(logic [47:0] vector, int bank, int slot);
    logic [13:0] length;
    logic [1:0]  cast;
    logic [2:0]  priority_level;
    logic [2:0]  queue;
    logic [2:0]  size_class;
    logic [3:0]  error_kinds;
    logic [55:0] unit;

    length         = vector[LENGTH_LSB +: LENGTH_BITS];
    cast           = vector[CAST_LSB +: CAST_BITS];
    priority_level = vector[PRIORITY_LSB +: PRIORITY_BITS];
    queue          = vector[QUEUE_LSB +: QUEUE_BITS];
    size_class     = vector[SIZE_LSB +: SIZE_BITS];
    error_kinds    = vector[ERRORS_LSB +: ERRORS_BITS];
    if (vector[RESERVED_LSB +: RESERVED_BITS] != '0)
      error_kinds[3] = 1'b1;
    unit = (bank == 1) ? 56'(length) : 56'd1;

    if (slot >= SLOTS)
      return '0;
    case (bank)
      0, 1: begin
        if (slot == 0)
          return unit;
        if (slot <= 3)
          return (cast != 2'd3 && slot == 1 + cast) ? unit : '0;
        if (slot <= 11)
          return (slot == 4 + size_class) ? unit : '0;
        return error_kinds[slot - 12] ? unit : '0;
      end
      2:       return (slot / 2 == priority_level) ? ((slot % 2 == 1) ? 56'(length) : 56'd1) : '0;
      default: return (slot / 2 == queue) ? ((slot % 2 == 1) ? 56'(length) : 56'd1) : '0;
    endcase
  endfunction

  function automatic logic [55:0] current_value(int counter);
    return accepted_total[counter] - cleared[counter];
  endfunction

  // A counter plus its cleared values must equal the increments of the
  // first n vectors accepted on its stream, with n never falling.
  function automatic bit prefix_matches(int counter, logic [55:0] value);
    logic [55:0] target;
    logic [55:0] sum;
    int          count;
    int          row;
    int          taken;

    target = cleared[counter] + value;
    sum    = prefix_sum[counter];
    count  = prefix_count[counter];
    row    = (counter / 16) % 16;
    taken  = stream_next[row] - stream_epoch[row];
    while (sum < target && count < taken) begin
      sum   = sum + increment_of(stream_vector[row][stream_epoch[row] + count], counter / 256, counter % 16);
      count = count + 1;
    end
    if (sum != target)
      return 1'b0;
    prefix_sum[counter]   = sum;
    prefix_count[counter] = count;
    return 1'b1;
  endfunction

  // Values that a read of the counter can return at this point
  function automatic void readable_values(int counter, output logic [55:0] values [$]);
    logic [55:0] sum;
    int          row;
    int          taken;

    row    = (counter / 16) % 16;
    taken  = stream_next[row] - stream_epoch[row];
    sum    = prefix_sum[counter];
    values = {sum - cleared[counter]};
    for (int count = prefix_count[counter]; count < taken; count++) begin
      sum = sum + increment_of(stream_vector[row][stream_epoch[row] + count], counter / 256, counter % 16);
      values.push_back(sum - cleared[counter]);
    end
  endfunction

  function automatic void ledger_reset();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      accepted_total[counter] = '0;
      cleared[counter]        = '0;
      prefix_sum[counter]     = '0;
      prefix_count[counter]   = 0;
    end
    for (int stream = 0; stream < STREAM_COUNT; stream++)
      stream_epoch[stream] = stream_next[stream];
  endfunction

  // A poisoned slot loses its increments, so after its clear the ledger
  // restarts from everything accepted so far.
  function automatic void ledger_forgive(int counter);
    int row;
    row = (counter / 16) % 16;
    cleared[counter]      = accepted_total[counter];
    prefix_sum[counter]   = accepted_total[counter];
    prefix_count[counter] = stream_next[row] - stream_epoch[row];
  endfunction

  // ===============================================================
  // Test cases
  // ===============================================================
  function automatic void clear_streams();
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      stream_count[stream] = 0;
      stream_next[stream]  = 0;
      stream_epoch[stream] = 0;
      stream_last[stream]  = -1;
      offering[stream]     = 1'b0;
    end
  endfunction

  function automatic void append_vector(int stream, logic [47:0] vector, int gap, longint start);
    if (stream_count[stream] >= VECTORS_MAX) begin
      fail($sformatf("stream %0d holds more than %0d vectors", stream, VECTORS_MAX));
      return;
    end
    stream_vector[stream][stream_count[stream]] = vector;
    stream_gap[stream][stream_count[stream]]    = gap;
    stream_start[stream][stream_count[stream]]  = start;
    stream_count[stream] = stream_count[stream] + 1;
  endfunction

  task automatic load_case(string name);
    string       path;
    int          loaded;
    int          mismatches;
    logic [55:0] file_total [0:COUNTERS-1];
    logic [63:0] word;

    clear_streams();
    for (int index = 0; index < CASE_WORDS; index++)
      case_words[index] = '1;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      expect_file[counter] = '1;
      file_total[counter]  = '0;
    end

    path = {case_dir, "/", name, ".stim.hex"};
    $readmemh(path, case_words);
    loaded = 0;
    for (int index = 0; index < CASE_WORDS; index++) begin
      word = case_words[index];
      if (word == '1)
        break;
      append_vector(int'(word[63:60]), word[47:0], int'(word[59:48]), 0);
      loaded = loaded + 1;
    end
    if (loaded == 0)
      fail_now($sformatf("no vectors in %s", path));

    path = {case_dir, "/", name, ".expect.hex"};
    $readmemh(path, expect_file);
    for (int counter = 0; counter < COUNTERS; counter++)
      if (expect_file[counter] == '1)
        fail_now($sformatf("%s ends before line %0d", path, counter));

    // Cross-check of the case against the counter map
    for (int stream = 0; stream < STREAM_COUNT; stream++)
      for (int index = 0; index < stream_count[stream]; index++)
        for (int bank = 0; bank < 4; bank++)
          for (int slot = 0; slot < 16; slot++)
            file_total[counter_of(bank, stream, slot)] += increment_of(stream_vector[stream][index], bank, slot);
    mismatches = 0;
    for (int counter = 0; counter < COUNTERS; counter++)
      if (file_total[counter] != expect_file[counter]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 4)
          fail($sformatf("%s: counter %03x expects %0d, the counter map gives %0d",
                         name, counter, expect_file[counter], file_total[counter]));
      end
    use_file_totals = (mismatches == 0);
    $display("case %s: %0d vectors", name, loaded);
  endtask

  function automatic logic [47:0] random_vector();
    logic [47:0] vector;
    vector = '0;
    vector[LENGTH_LSB +: LENGTH_BITS]     = 14'($urandom_range(100, 60));
    vector[CAST_LSB +: CAST_BITS]         = 2'($urandom_range(3));
    vector[PRIORITY_LSB +: PRIORITY_BITS] = 3'($urandom_range(7));
    vector[QUEUE_LSB +: QUEUE_BITS]       = 3'($urandom_range(7));
    vector[SIZE_LSB +: SIZE_BITS]         = 3'($urandom_range(7));
    for (int kind = 0; kind < ERRORS_BITS; kind++)
      vector[ERRORS_LSB + kind] = ($urandom_range(15) == 0);
    if ($urandom_range(31) == 0)
      vector[RESERVED_LSB +: RESERVED_BITS] = 19'($urandom_range(19'h7FFFF, 1));
    return vector;
  endfunction

  // Gaps of 6 and 7 and lengths of 60 to 100 keep to the traffic contract.
  function automatic void generate_traffic(int first_stream, int last_stream, int count);
    for (int stream = first_stream; stream <= last_stream; stream++)
      for (int index = 0; index < count; index++)
        append_vector(stream, random_vector(), (index == 0) ? $urandom_range(8, 1) : $urandom_range(7, 6), 0);
    use_file_totals = 1'b0;
  endfunction

  // ===============================================================
  // Clocks
  // ===============================================================
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      clk   = 1'b1;
      cycle = cycle + 1;
      #(core_period / 2.0);
      clk   = 1'b0;
    end
  endtask

  // The offset keeps mgmt_clk edges away from clk edges. A drifting
  // period walks the phase through every clk position, and a shift
  // stretches one high phase to step it.
  task automatic run_mgmt_clock();
    #(mgmt_offset);
    forever begin
      #(mgmt_period / 2.0);
      mgmt_clk   = 1'b1;
      mgmt_cycle = mgmt_cycle + 1;
      #(mgmt_period / 2.0 + mgmt_shift);
      mgmt_shift = 0.0;
      mgmt_clk   = 1'b0;
    end
  endtask

  // Called with the register port idle.
  task automatic shift_mgmt_clock(real shift);
    @(negedge mgmt_clk);
    mgmt_shift = shift;
    repeat (2) @(negedge mgmt_clk);
  endtask

  task automatic run_watchdog();
    #(watchdog_cycles * core_period);
    fail_now($sformatf("watchdog after %0d cycles", watchdog_cycles));
  endtask

  // ===============================================================
  // Stream driver and ready checks
  // ===============================================================
  function automatic bit ready_of(int stream);
    return (stream < 8) ? rx_status_ready[stream] : tx_status_ready[stream - 8];
  endfunction

  function automatic longint due_cycle(int stream);
    int     index;
    longint due;
    index = stream_next[stream];
    due   = ((stream_last[stream] < 0) ? stream_base : stream_last[stream]) + stream_gap[stream][index];
    return (stream_start[stream][index] > due) ? stream_start[stream][index] : due;
  endfunction

  function automatic void take_vector(int stream);
    logic [47:0] vector;
    int          counter;

    vector = stream_vector[stream][stream_next[stream]];
    for (int bank = 0; bank < 4; bank++)
      for (int slot = 0; slot < 16; slot++) begin
        counter = counter_of(bank, stream, slot);
        accepted_total[counter] += increment_of(vector, bank, slot);
      end
    if (reset_a >= 0 && cycle >= reset_a + 3 && (reset_r < 0 || cycle <= reset_r + 70))
      fail($sformatf("stream %0d transferred at edge %0d while the core was in reset", stream, cycle));
    stream_last[stream] = cycle;
    stream_next[stream] = stream_next[stream] + 1;
    offering[stream]    = 1'b0;
    transfers           = transfers + 1;
    if (cycle >= window_start && cycle < window_end)
      window_transfers = window_transfers + 1;
  endfunction

  // Runs at the falling edge. It settles the transfer of the rising edge
  // just past, then offers for the next one.
  task automatic run_stream_driver();
    logic [383:0] rx_data;
    logic [383:0] tx_data;
    logic [47:0]  word;
    bit           all_low;
    bit           all_high;
    bit           unexplained_low;

    forever begin
      @(negedge clk);

      for (int stream = 0; stream < STREAM_COUNT; stream++) begin
        if (offering[stream] && ready_seen[stream])
          take_vector(stream);
        else if (offering[stream] && engine_up) begin
          stall_cycles = stall_cycles + 1;
          if (cycle >= window_start && cycle < window_end)
            window_stalls = window_stalls + 1;
        end
        ready_seen[stream] = ready_of(stream);
        if (!offering[stream] && traffic_on && stream_next[stream] < stream_count[stream])
          offering[stream] = (cycle + 1 >= due_cycle(stream));
      end

      // Ready timeline of a core reset
      all_low  = 1'b1;
      all_high = 1'b1;
      for (int stream = 0; stream < STREAM_COUNT; stream++) begin
        all_low  = all_low && !ready_seen[stream];
        all_high = all_high && ready_seen[stream];
      end
      if (reset_a >= 0 && cycle >= reset_a + 2 && (reset_r < 0 || cycle <= reset_r + 69) && !all_low)
        fail($sformatf("ready high after edge %0d, inside the core reset (A %0d, R %0d)", cycle, reset_a, reset_r));
      if (reset_r >= 0 && cycle == reset_r + 70) begin
        if (!all_high)
          fail($sformatf("ready not high at edge R+70 (%0d)", cycle));
        for (int stream = 0; stream < STREAM_COUNT; stream++)
          offered_at_up[stream] = offering[stream];
      end

      // Ready low after a transfer is allowed for 4 cycles, while the
      // round robin writes the input register into the FIFO.
      unexplained_low = 1'b0;
      for (int stream = STREAM_COUNT - 1; stream >= 0; stream--)
        if (engine_up && !ready_seen[stream] && (stream_last[stream] < 0 || cycle - stream_last[stream] >= 4)) begin
          if (ready_low_cycles == 0)
            first_ready_low = $sformatf("first after edge %0d on stream %0d", cycle, stream);
          unexplained_low = 1'b1;
        end
      if (unexplained_low)
        ready_low_cycles = ready_low_cycles + 1;
      if (reset_r >= 0 && cycle >= reset_r + 70 && all_high && !engine_up) begin
        engine_up = 1'b1;
        up_cycle  = cycle;
      end
      if (reset_r >= 0 && cycle == reset_r + 71)
        for (int stream = 0; stream < STREAM_COUNT; stream++)
          if (offered_at_up[stream] && stream_last[stream] != cycle)
            fail($sformatf("stream %0d offered at R+71 but not transferred", stream));

      // Pins, with noise on idle data
      for (int stream = 0; stream < STREAM_COUNT; stream++) begin
        word = offering[stream] ? stream_vector[stream][stream_next[stream]] : {16'($urandom), $urandom};
        if (stream < 8) begin
          rx_status_valid[stream]          = offering[stream];
          rx_data[48 * stream +: 48]       = word;
        end else begin
          tx_status_valid[stream - 8]      = offering[stream];
          tx_data[48 * (stream - 8) +: 48] = word;
        end
      end
      rx_status_data = rx_data;
      tx_status_data = tx_data;
    end
  endtask

  task automatic start_traffic(longint base);
    stream_base = base;
    traffic_on  = 1'b1;
  endtask

  task automatic wait_streams_done(longint limit);
    bit done;
    longint stop;
    stop = cycle + limit;
    forever begin
      @(negedge clk);
      done = 1'b1;
      for (int stream = 0; stream < STREAM_COUNT; stream++)
        done = done && stream_next[stream] == stream_count[stream] && !offering[stream];
      if (done)
        break;
      if (cycle > stop)
        fail_now("streams did not finish");
    end
  endtask

  task automatic idle(longint count);
    repeat (count) @(negedge clk);
  endtask

  // ===============================================================
  // Resets
  // ===============================================================
  task automatic wait_engine_up();
    while (!engine_up) begin
      @(negedge clk);
      if (reset_r >= 0 && cycle > reset_r + 200)
        fail_now("engine not up 200 cycles after the core reset");
    end
  endtask

  task automatic power_up(int core_low, int mgmt_low);
    fork
      begin
        repeat (core_low) @(negedge clk);
        rst_n   = 1'b1;
        reset_r = cycle + 1;
        ledger_reset();
      end
      begin
        repeat (mgmt_low) @(negedge mgmt_clk);
        mgmt_rst_n = 1'b1;
        reset_q    = mgmt_cycle + 1;
      end
    join
    wait_engine_up();
  endtask

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n     = 1'b0;
    reset_a   = cycle + 1;
    reset_r   = -1;
    engine_up = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n   = 1'b1;
    reset_r = cycle + 1;
    ledger_reset();
    use_file_totals = 1'b0;
    wait_engine_up();
    repeat (2) @(negedge clk);
  endtask

  // Called at a falling edge of mgmt_clk.
  task automatic mgmt_reset(int low_cycles);
    mgmt_rst_n = 1'b0;
    reset_m    = mgmt_cycle + 1;
    reset_q    = -1;
    repeat (low_cycles) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    reset_q    = mgmt_cycle + 1;
  endtask

  // ===============================================================
  // Register host
  // ===============================================================
  // A latency limit of 0 applies the access timing: 4 to 7 edges from an
  // idle port, with room for the wait when the port is still busy.
  task automatic reg_access(input  logic [11:0] address,
                            input  bit          clear,
                            output logic [55:0] data,
                            output bit          error,
                            output longint      ack_edge,
                            input  int          latency_limit);
    longint raise_edge;
    bit     port_idle;
    int     latency;

    if ($realtime != host_idle_time)
      @(negedge mgmt_clk);
    while (reg_ack !== 1'b0)
      @(negedge mgmt_clk);

    reg_addr        = address;
    reg_clear       = clear;
    reg_req         = 1'b1;
    host_request_id = host_request_id + 1;
    raise_edge      = mgmt_cycle + 1;
    port_idle       = (raise_edge - last_sample_edge >= 12);
    last_sample_edge = raise_edge;

    do
      @(negedge mgmt_clk);
    while (reg_ack !== 1'b1 && mgmt_cycle < raise_edge + 400);
    if (reg_ack !== 1'b1)
      fail_now($sformatf("no reg_ack for address %03x", address));
    ack_edge = mgmt_cycle;
    latency  = int'(ack_edge - raise_edge);
    if (latency < 4 || latency > ((latency_limit > 0) ? latency_limit : (port_idle ? 7 : 15)))
      fail($sformatf("reg_ack %0d edges after the request for %03x", latency, address));
    data  = reg_rdata;
    error = reg_error;

    reg_req   = 1'b0;
    reg_addr  = 12'($urandom);
    reg_clear = 1'($urandom);
    do
      @(negedge mgmt_clk);
    while (reg_ack !== 1'b0 && mgmt_cycle < ack_edge + 8);
    if (reg_ack !== 1'b0)
      fail_now($sformatf("reg_ack stuck high for address %03x", address));
    host_idle_time = $realtime;
  endtask

  // Ordinary access: no flip is pending in the slot.
  function automatic void check_count(logic [11:0] address, bit clear, logic [55:0] data, bit error);
    int bank;
    int row;
    int slot;
    int counter;

    bank = address[11:10];
    row  = address[9:4];
    slot = address[3:0];
    if (row >= STREAM_COUNT || slot >= SLOTS) begin
      if (data != '0 || error)
        fail($sformatf("address %03x read %0d error %0d, expected zero", address, data, error));
      return;
    end
    counter = counter_of(bank, row, slot);
    if (error)
      fail($sformatf("address %03x read with reg_error and no flip", address));
    if (!prefix_matches(counter, data))
      fail($sformatf("address %03x read %0d (cleared %0d, accepted %0d): no prefix of the stream's vectors gives it",
                     address, data, cleared[counter], accepted_total[counter]));
    if (clear)
      cleared[counter] = cleared[counter] + data;
  endfunction

  task automatic checked_read(logic [11:0] address, bit clear);
    logic [55:0] data;
    bit          error;
    longint      ack_edge;
    reg_access(address, clear, data, error, ack_edge, 0);
    check_count(address, clear, data, error);
  endtask

  // Access of an idle slot whose outcome is known exactly.
  task automatic exact_read(int bank, int row, int slot, bit clear, logic [55:0] want, bit want_error, string what);
    logic [55:0] data;
    bit          error;
    longint      ack_edge;
    reg_access(address_of(bank, row, slot), clear, data, error, ack_edge, 0);
    if (data !== want || error !== want_error)
      fail($sformatf("%s: bank %0d row %0d slot %0d read %0d error %0d, expected %0d error %0d",
                     what, bank, row, slot, data, error, want, want_error));
    if (clear && row < STREAM_COUNT && slot < SLOTS)
      cleared[counter_of(bank, row, slot)] += data;
  endtask

  function automatic logic [11:0] random_address(int bank);
    int row;
    row = ($urandom_range(15) == 0) ? $urandom_range(63, 16) : $urandom_range(15);
    return address_of(bank, row, $urandom_range(15));
  endfunction

  // bank -1 visits every bank in turn.
  task automatic poll_registers(int bank, int clear_percent);
    while (poll_on) begin
      checked_read(random_address((bank < 0) ? polls % 4 : bank), $urandom_range(99) < clear_percent);
      polls = polls + 1;
    end
    poll_busy = 1'b0;
  endtask

  task automatic start_polling(int bank, int clear_percent);
    poll_on   = 1'b1;
    poll_busy = 1'b1;
    fork
      poll_registers(bank, clear_percent);
    join_none
  endtask

  task automatic stop_polling();
    poll_on = 1'b0;
    wait (!poll_busy);
  endtask

  // Sampled 100 ps after the falling edge, when the host's changes at
  // that edge are visible.
  task automatic run_ack_monitor();
    longint edge_index;
    bit     ack_now;
    bit     req_sampled;
    bit     reset_low;
    bit     reset_ramp;

    forever begin
      @(negedge mgmt_clk);
      #0.1;
      edge_index  = mgmt_cycle;
      ack_now     = (reg_ack === 1'b1);
      req_sampled = req_next;
      // The management reset acts from edge M+3. An acknowledge that rises
      // up to M+2 belongs to the access in flight, even when the host has
      // dropped reg_req with the reset.
      reset_low   = reset_m >= 0 && edge_index >= reset_m + 3 && (reset_q < 0 || edge_index <= reset_q + 2);
      reset_ramp  = reset_m >= 0 && edge_index >= reset_m && edge_index <= reset_m + 2;

      if (edge_index >= 3) begin
        if (reset_low && ack_now)
          fail($sformatf("reg_ack high at edge %0d, inside the management reset (M %0d)", edge_index, reset_m));
        if (ack_now && !ack_prev) begin
          if (!req_sampled && !reset_ramp)
            fail($sformatf("reg_ack rose at edge %0d with no request", edge_index));
          if (ack_request == host_request_id) begin
            ack_count = ack_count + 1;
            if (ack_count > 1)
              fail($sformatf("second reg_ack for request %0d at edge %0d", host_request_id, edge_index));
          end else begin
            ack_request = host_request_id;
            ack_count   = 1;
          end
          ack_data     = reg_rdata;
          ack_error    = reg_error;
          req_low_edge = -1;
        end else if (ack_now && (reg_rdata !== ack_data || reg_error !== ack_error))
          fail($sformatf("reg_rdata or reg_error changed while reg_ack high, edge %0d", edge_index));
        if (ack_now && !req_sampled && req_low_edge < 0)
          req_low_edge = edge_index;
        else if (ack_now && req_low_edge >= 0 && edge_index > req_low_edge && !reset_ramp)
          fail($sformatf("reg_ack still high at edge %0d, after reg_req sampled low at %0d", edge_index, req_low_edge));
      end
      if (!ack_now)
        req_low_edge = -1;
      ack_prev = ack_now;
      req_next = reg_req;
    end
  endtask

  // ===============================================================
  // Checks at the end of traffic
  // ===============================================================
  function automatic void check_file_totals();
    int mismatches;
    if (!use_file_totals)
      return;
    mismatches = 0;
    for (int counter = 0; counter < COUNTERS; counter++)
      if (accepted_total[counter] != expect_file[counter])
        mismatches = mismatches + 1;
    if (mismatches != 0)
      fail($sformatf("%0d accepted totals differ from the case's expected totals", mismatches));
  endfunction

  task automatic final_readout(int first_row, int last_row);
    logic [55:0] data;
    bit          error;
    longint      ack_edge;
    int          counter;

    check_file_totals();

    for (int bank = 0; bank < 4; bank++)
      for (int row = first_row; row <= last_row; row++)
        for (int slot = 0; slot < 16; slot++) begin
          reg_access(address_of(bank, row, slot), 1'b0, data, error, ack_edge, 0);
          counter = counter_of(bank, row, slot);
          if (slot >= SLOTS) begin
            if (data != '0 || error)
              fail($sformatf("removed slot %0d of bank %0d row %0d read %0d", slot, bank, row, data));
          end else if (error || cleared[counter] + data != accepted_total[counter])
            fail($sformatf("bank %0d row %0d slot %0d: read %0d error %0d, cleared %0d, expected total %0d",
                           bank, row, slot, data, error, cleared[counter], accepted_total[counter]));
        end

    // Rows without counters
    for (int bank = 0; bank < 4; bank++)
      checked_read(address_of(bank, 16 + 13 * bank, bank * 5), 1'b0);
  endtask

  // Waits for every stream to send its list, or, with traffic stopped,
  // for the vectors on offer to be taken, then idles.
  task automatic drain(int count);
    bit     quiet;
    longint stop;
    stop = cycle + 40000;
    forever begin
      @(negedge clk);
      quiet = 1'b1;
      for (int stream = 0; stream < STREAM_COUNT; stream++)
        quiet = quiet && !offering[stream] && (!traffic_on || stream_next[stream] == stream_count[stream]);
      if (quiet)
        break;
      if (cycle > stop)
        fail_now("streams did not drain");
    end
    idle(count);
  endtask

  // ===============================================================
  // Tests
  // ===============================================================
  task automatic test_workload();
    longint first_due;
    longint last_due;
    longint due;
    longint periods;
    longint rate;
    longint idle_start;

    load_case("workload");
    power_up(16, 10);

    // Sustained window, a whole number of 168-cycle frames in steady state
    first_due = 0;
    last_due  = -1;
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      due = up_cycle;
      for (int index = 0; index < stream_count[stream]; index++) begin
        due = due + stream_gap[stream][index];
        if (index == 0 && due > first_due)
          first_due = due;
      end
      if (last_due < 0 || due < last_due)
        last_due = due;
    end
    window_start = first_due + 3 * FRAME_CYCLES;
    periods      = (last_due - FRAME_CYCLES - window_start) / FRAME_CYCLES;
    window_end   = window_start + periods * FRAME_CYCLES;

    start_traffic(up_cycle);
    start_polling(-1, 25);
    wait_streams_done(20000);
    stop_polling();

    // Idle phase, streams and register port quiet
    idle(400);
    idle_start = cycle;
    idle(600);
    $display("FIGURE idle_start_ns %0d", longint'(edge_ns(idle_start)));
    $display("FIGURE idle_end_ns %0d", longint'(edge_ns(cycle)));

    rate = (window_transfers * 1000) / (window_end - window_start);
    $display("FIGURE accepted_per_kcycle %0d", rate);
    $display("FIGURE stall_cycles %0d", window_stalls);
    $display("FIGURE workload_start_ns %0d", longint'(edge_ns(window_start)));
    $display("FIGURE workload_end_ns %0d", longint'(edge_ns(window_end)));
    $display("window of %0d frames, %0d transfers, %0d register accesses", periods, window_transfers, polls);
    if (periods < 10)
      fail("sustained window shorter than 10 frames");
    if (rate < 2380)
      fail($sformatf("accepted %0d vectors per 1000 cycles, below 2380", rate));
    if (stall_cycles != 0 || ready_low_cycles != 0)
      fail($sformatf("%0d stall cycles and %0d cycles of ready low under the sustained workload, %s",
                     stall_cycles, ready_low_cycles, first_ready_low));

    final_readout(0, 15);
  endtask

  task automatic test_contract(string name, int polled_bank);
    load_case(name);
    power_up(16, 10);
    start_traffic(up_cycle);
    if (polled_bank >= 0)
      start_polling(polled_bank, 30);
    wait_streams_done(20000);
    if (polled_bank >= 0)
      stop_polling();
    $display("%0d transfers, %0d stall cycles, %0d register accesses", transfers, stall_cycles, polls);
    if (stall_cycles != 0 || ready_low_cycles != 0)
      fail($sformatf("%0d stall cycles and %0d cycles of ready low inside the traffic contract, %s",
                     stall_cycles, ready_low_cycles, first_ready_low));
    drain(600);
    final_readout(0, 15);
  endtask

  // ===============================================================
  // Count visibility
  // ===============================================================
  // One vector alone on a quiet stream, after a whole batch when asked,
  // and a read of its octet counter raised offset cycles after its
  // transfer. Counted is set when the read included the vector. The
  // stream is then left quiet for the 512 cycles after which every
  // accepted vector must be counted, and read again.
  task automatic visibility_trial(int stream, int offset, bit after_batch, output bit counted);
    logic [47:0] vector;
    logic [55:0] without_vector;
    logic [55:0] with_vector;
    logic [55:0] data;
    bit          error;
    longint      ack_edge;
    int          lead;
    longint      read_edge;
    longint      transfer_edge;

    without_vector = current_value(counter_of(1, stream, 0));
    @(negedge mgmt_clk);
    lead          = (offset + (after_batch ? 300 : 40)) / 4 + 1;
    read_edge     = longint'($floor(($realtime + lead * mgmt_period) / core_period + 0.5));
    transfer_edge = read_edge - offset;
    if (after_batch)
      for (int index = 0; index < BATCH_MAX; index++) begin
        vector = random_vector();
        without_vector = without_vector + increment_of(vector, 1, 0);
        append_vector(stream, vector, 6, transfer_edge - 250);
      end
    vector      = random_vector();
    with_vector = without_vector + increment_of(vector, 1, 0);
    append_vector(stream, vector, 0, transfer_edge);

    repeat (lead) @(negedge mgmt_clk);
    host_idle_time = $realtime;
    reg_access(address_of(1, stream, 0), 1'b0, data, error, ack_edge, 0);
    if (stream_last[stream] != transfer_edge)
      fail($sformatf("lone vector transferred at %0d, planned %0d", stream_last[stream], transfer_edge));
    counted = (data === with_vector);
    if ((data !== without_vector && data !== with_vector) || error)
      fail($sformatf("stream %0d, read %0d cycles after a lone vector: %0d error %0d, expected %0d or %0d",
                     stream, offset, data, error, without_vector, with_vector));

    while (cycle < transfer_edge + 512)
      @(negedge clk);
    exact_read(1, stream, 0, 1'b0, with_vector, 1'b0, "lone vector, 512 cycles after its transfer");
  endtask

  // Every stream ends with a partial batch, which only the flush limit
  // sends on. Each stream is read once it has been quiet for 512 cycles,
  // in the order of their last transfers.
  task automatic quiet_streams_round(int spacing);
    logic [47:0] last_vector [0:STREAM_COUNT-1];
    int          order       [0:STREAM_COUNT-1];
    longint      base;
    int          count;
    int          bank;
    int          slot;
    int          stream;

    base = cycle + 8;
    for (int index = 0; index < STREAM_COUNT; index++) begin
      count = 1 + (3 * index + spacing) % (BATCH_MAX - 1);
      for (int step = 0; step < count; step++) begin
        last_vector[index] = random_vector();
        append_vector(index, last_vector[index], $urandom_range(7, 6), base + index * spacing);
      end
    end
    wait_streams_done(2000);

    for (int index = 0; index < STREAM_COUNT; index++)
      order[index] = index;
    for (int index = 1; index < STREAM_COUNT; index++)
      for (int place = index; place > 0 && stream_last[order[place]] < stream_last[order[place - 1]]; place--) begin
        stream           = order[place];
        order[place]     = order[place - 1];
        order[place - 1] = stream;
      end

    for (int index = 0; index < STREAM_COUNT; index++) begin
      stream = order[index];
      bank   = (stream + spacing) % 4;
      case (bank)
        2:       slot = 2 * last_vector[stream][PRIORITY_LSB +: PRIORITY_BITS] + 1;
        3:       slot = 2 * last_vector[stream][QUEUE_LSB +: QUEUE_BITS];
        default: slot = 0;
      endcase
      if (slot >= SLOTS)
        slot = 1;
      while (cycle < stream_last[stream] + 512)
        @(negedge clk);
      exact_read(bank, stream, slot, stream % 2, current_value(counter_of(bank, stream, slot)), 1'b0,
                 "partial batch, 512 cycles after the stream's last transfer");
    end
  endtask

  // A lone vector waits for the flush limit, so a read raised at half
  // that limit must miss it, and one raised 512 cycles after its transfer
  // must see it. Bisection between the two finds the first offset that
  // sees it. The age timer starts again from zero after a whole batch, so
  // the same offset holds there, within two cycles either way for the
  // bank's two-cycle frame.
  task automatic check_visibility();
    int stream;
    int low;
    int high;
    int middle;
    bit counted;

    use_file_totals = 1'b0;
    stream          = 9;
    low             = FLUSH_LIMIT / 2;
    high            = 512;
    visibility_trial(stream, high, 1'b0, counted);
    if (!counted)
      fail("lone vector not counted by a read raised 512 cycles after its transfer");
    visibility_trial(stream, low, 1'b0, counted);
    if (counted)
      fail($sformatf("lone vector counted by a read raised %0d cycles after its transfer", low));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      visibility_trial(stream, middle, 1'b0, counted);
      if (counted)
        high = middle;
      else
        low = middle;
    end
    $display("lone vector first counted by a read raised %0d cycles after its transfer", high);

    visibility_trial(stream, high - 3, 1'b1, counted);
    if (counted)
      fail($sformatf("lone vector after a whole batch counted at offset %0d, %0d alone", high - 3, high));
    visibility_trial(stream, high + 2, 1'b1, counted);
    if (!counted)
      fail($sformatf("lone vector after a whole batch not counted at offset %0d, %0d alone", high + 2, high));

    quiet_streams_round(0);
    quiet_streams_round(29);
  endtask

  task automatic test_idle();
    logic [55:0] first_values [0:63];
    logic [55:0] data;
    bit          error;
    longint      ack_edge;
    longint      idle_start;

    load_case("decode");
    power_up(16, 10);
    start_traffic(up_cycle);
    drain(600);

    for (int index = 0; index < 64; index++) begin
      reg_access(address_of(index % 4, index / 4, (index * 7) % SLOTS), 1'b0, data, error, ack_edge, 0);
      check_count(address_of(index % 4, index / 4, (index * 7) % SLOTS), 1'b0, data, error);
      first_values[index] = data;
    end

    idle(10);
    idle_start = cycle;
    idle(5000);
    $display("FIGURE idle_start_ns %0d", longint'(edge_ns(idle_start)));
    $display("FIGURE idle_end_ns %0d", longint'(edge_ns(cycle)));

    for (int index = 0; index < 64; index++) begin
      reg_access(address_of(index % 4, index / 4, (index * 7) % SLOTS), 1'b0, data, error, ack_edge, 0);
      if (data != first_values[index] || error)
        fail($sformatf("address %03x changed across the idle window, %0d to %0d",
                       address_of(index % 4, index / 4, (index * 7) % SLOTS), first_values[index], data));
    end

    check_visibility();
    final_readout(0, 15);
  endtask

  task automatic test_lengths();
    load_case("lengths");
    power_up(16, 10);
    start_traffic(up_cycle);
    drain(600);
    $display("%0d transfers, %0d stall cycles", transfers, stall_cycles);
    check_file_totals();
    saturate_banks();
    final_readout(0, 15);
  endtask

  // A vector of 8192 bytes or more closes its batch alone, so each one is
  // an update in every bank. Streams first to last offer such vectors back
  // to back, which fills their FIFOs, and the vectors taken in a window
  // then give the rate of the banks.
  task automatic saturation_window(int first_stream, int last_stream, int polled_bank,
                                   output int taken, output int requests);
    logic [47:0] vector;
    longint      base;
    longint      first_transfers;
    int          first_polls;

    base = cycle + 4;
    for (int stream = first_stream; stream <= last_stream; stream++)
      for (int index = 0; index < 128; index++) begin
        vector = random_vector();
        vector[LENGTH_LSB +: LENGTH_BITS] = 14'($urandom_range(16383, 8192));
        append_vector(stream, vector, 1, base);
      end
    use_file_totals = 1'b0;

    while (cycle < base + FILL_CYCLES)
      @(negedge clk);
    if (polled_bank >= 0)
      start_polling(polled_bank, 50);
    first_transfers = transfers;
    first_polls     = polls;
    idle(WINDOW_CYCLES);
    taken    = int'(transfers - first_transfers);
    requests = polls - first_polls;
    if (polled_bank >= 0)
      stop_polling();
    $display("saturation, streams %0d to %0d: %0d vectors and %0d register requests in %0d cycles",
             first_stream, last_stream, taken, requests, WINDOW_CYCLES);

    // Outside the contract a stream can end with up to seven vectors that
    // each wait for the flush limit as a batch of their own.
    wait_streams_done(20000);
    drain(7 * FLUSH_LIMIT + 600);
  endtask

  // A bank completes one update every 2 cycles, a register request takes
  // one of its read cycles, and the credit loop never limits the rate.
  // The bounds allow two vectors for the edges of a window and one for a
  // request that straddles it.
  task automatic saturate_banks();
    int taken    [0:3];
    int requests [0:3];
    int bank_rate;
    int least;

    bank_rate = WINDOW_CYCLES / 2;
    saturation_window(0, 15, -1, taken[0], requests[0]);
    saturation_window(0, 15, 0, taken[1], requests[1]);
    saturation_window(0, 3, -1, taken[2], requests[2]);
    saturation_window(0, 11, -1, taken[3], requests[3]);

    if (taken[0] < bank_rate - 2 || taken[0] > bank_rate + 2)
      fail($sformatf("sixteen saturated streams took %0d vectors in %0d cycles, expected %0d",
                     taken[0], WINDOW_CYCLES, bank_rate));
    least = bank_rate - requests[1] - 3;
    if (taken[1] < least || taken[1] > bank_rate + 2)
      fail($sformatf("sixteen saturated streams with %0d requests to bank 0 took %0d vectors, expected %0d to %0d",
                     requests[1], taken[1], least, bank_rate + 2));

    // Three intakes reach three times the rate of one, up to the banks' rate
    least = ((3 * taken[2] < bank_rate) ? 3 * taken[2] : bank_rate) - 2;
    if (taken[2] == 0 || taken[3] < least || taken[3] > bank_rate + 2)
      fail($sformatf("one saturated intake took %0d vectors and three took %0d, expected %0d to %0d",
                     taken[2], taken[3], least, bank_rate + 2));
  endtask

  task automatic preload();
    load_case("decode");
    power_up(16, 10);
    start_traffic(up_cycle);
    drain(600);
    traffic_on      = 1'b1;
    use_file_totals = 1'b0;
  endtask

  task automatic post_flip(int bank, int row, int slot, logic [63:0] mask);
    int applied;
    applied = row_flips_applied;
    flip_slot(bank, row, slot, mask);
    #0.1;
    if (row_flips_applied != applied + 1)
      fail_now($sformatf("no SRAM model took the flip of bank %0d row %0d slot %0d", bank, row, slot));
  endtask

  task automatic test_ecc_single();
    int          banks [0:9] = '{0, 1, 2, 3, 0, 1, 2, 3, 1, 0};
    int          rows  [0:9] = '{2, 5, 7, 9, 12, 15, 0, 14, 40, 63};
    int          slots [0:9] = '{0, 5, 10, 3, 6, 11, 1, 8, 2, 7};
    int          bits  [0:9] = '{0, 55, 20, 56, 63, 33, 60, 7, 9, 58};
    logic [55:0] value;
    logic [63:0] codeword;

    preload();

    // Single flips in data and check bits, every SRAM and word position
    for (int index = 0; index < 10; index++) begin
      value = (rows[index] < STREAM_COUNT) ? current_value(counter_of(banks[index], rows[index], slots[index])) : '0;
      post_flip(banks[index], rows[index], slots[index], 64'd1 << bits[index]);
      exact_read(banks[index], rows[index], slots[index], 1'b0, value, 1'b1, "single flip, first read");
      exact_read(banks[index], rows[index], slots[index], 1'b0, value, 1'b0, "single flip, second read");
    end

    // A data bit flipped with its own check column is a valid word
    codeword = (64'd1 << 13) | (64'(hsiao_column(13)) << 56);
    post_flip(2, 41, 4, codeword);
    exact_read(2, 41, 4, 1'b0, 56'd1 << 13, 1'b0, "valid codeword");
    exact_read(2, 41, 4, 1'b1, 56'd1 << 13, 1'b0, "valid codeword, clear");
    exact_read(2, 41, 4, 1'b0, '0, 1'b0, "valid codeword after clear");
    codeword = (64'd1 << 55) | (64'(hsiao_column(55)) << 56);
    post_flip(0, 20, 9, codeword);
    exact_read(0, 20, 9, 1'b1, 56'd1 << 55, 1'b0, "valid codeword of bit 55, clear");

    // Removed slots are not stored
    if (SLOTS < 16) begin
      post_flip(1, 4, 15, 64'd1 << 3);
      exact_read(1, 4, 15, 1'b0, '0, 1'b0, "flip in a removed slot");
    end

    // A flip corrected by the next update of its row
    post_flip(0, 6, 0, 64'd1 << 3);
    post_flip(1, 6, 0, 64'd1 << 40);
    post_flip(2, 6, 3, 64'd1 << 61);
    for (int index = 0; index < 10; index++)
      append_vector(6, random_vector(), 7, 0);
    drain(600);
    exact_read(0, 6, 0, 1'b0, current_value(counter_of(0, 6, 0)), 1'b0, "flip before an update");
    exact_read(1, 6, 0, 1'b0, current_value(counter_of(1, 6, 0)), 1'b0, "flip before an update");
    exact_read(2, 6, 3, 1'b0, current_value(counter_of(2, 6, 3)), 1'b0, "flip before an update");

    final_readout(0, 15);
  endtask

  task automatic test_ecc_double();
    logic [63:0] mask;
    logic [55:0] value;
    int          counter;

    preload();

    // Double data flip in bank 1, row 3, slot 0
    counter = counter_of(1, 3, 0);
    value   = current_value(counter);
    mask    = (64'd1 << 4) | (64'd1 << 31);
    post_flip(1, 3, 0, mask);
    checked_read(address_of(1, 3, 1), 1'b0);
    for (int index = 0; index < 12; index++)
      append_vector(3, random_vector(), 7, 0);
    idle(30);
    checked_read(address_of(1, 3, 2), 1'b0);
    drain(600);
    exact_read(1, 3, 0, 1'b0, value ^ mask[55:0], 1'b1, "poisoned slot");
    exact_read(1, 3, 0, 1'b0, value ^ mask[55:0], 1'b1, "poisoned slot, second read");
    exact_read(1, 3, 0, 1'b1, value ^ mask[55:0], 1'b1, "poisoned slot, clear");
    ledger_forgive(counter);
    exact_read(1, 3, 0, 1'b0, '0, 1'b0, "poisoned slot after clear");
    for (int bank = 0; bank < 4; bank++)
      for (int slot = 0; slot < SLOTS; slot++)
        if (bank != 1 || slot != 0)
          exact_read(bank, 3, slot, 1'b0, current_value(counter_of(bank, 3, slot)), 1'b0, "row of a poisoned slot");

    // Data and check bit, cleared at once
    counter = counter_of(2, 9, 5);
    value   = current_value(counter);
    mask    = (64'd1 << 10) | (64'd1 << 58);
    post_flip(2, 9, 5, mask);
    exact_read(2, 9, 5, 1'b1, value ^ mask[55:0], 1'b1, "data and check flip, clear");
    ledger_forgive(counter);
    exact_read(2, 9, 5, 1'b0, '0, 1'b0, "data and check flip after clear");

    // Two check bits leave the data as read
    counter = counter_of(0, 11, 2);
    value   = current_value(counter);
    post_flip(0, 11, 2, (64'd1 << 57) | (64'd1 << 62));
    exact_read(0, 11, 2, 1'b0, value, 1'b1, "check bit pair");
    exact_read(0, 11, 2, 1'b1, value, 1'b1, "check bit pair, clear");
    ledger_forgive(counter);

    // Cleared slots count again
    for (int index = 0; index < 10; index++) begin
      append_vector(3, random_vector(), 7, 0);
      append_vector(9, random_vector(), 7, 0);
      append_vector(11, random_vector(), 7, 0);
    end
    drain(600);
    exact_read(1, 3, 0, 1'b0, current_value(counter_of(1, 3, 0)), 1'b0, "counting after the clear");
    exact_read(2, 9, 5, 1'b0, current_value(counter_of(2, 9, 5)), 1'b0, "counting after the clear");
    exact_read(0, 11, 2, 1'b0, current_value(counter_of(0, 11, 2)), 1'b0, "counting after the clear");

    poison_sweep();
    final_readout(0, 15);
  endtask

  // Two flipped bits of a slot word that leave the given syndrome
  function automatic logic [63:0] flip_pair(logic [7:0] syndrome);
    int first;
    int second;
    do begin
      first  = $urandom_range(63);
      second = syndrome_bit(flip_syndrome(64'd1 << first) ^ syndrome);
    end while (second < 0);
    return (64'd1 << first) | (64'd1 << second);
  endfunction

  // Index-th syndrome whose weight lies from least to most
  function automatic logic [7:0] syndrome_of_weight(int least, int most, int index);
    int found;
    found = 0;
    for (int value = 1; value < 256; value++)
      if ($countones(value[7:0]) >= least && $countones(value[7:0]) <= most) begin
        if (found == index)
          return value[7:0];
        found = found + 1;
      end
    return '0;
  endfunction

  // Even syndromes up to weight 6 come from a pair of flipped bits, and
  // the others from a data bit and the check bits that complete them.
  function automatic logic [63:0] flip_word(logic [7:0] syndrome);
    int data_bit;
    if ($countones(syndrome) % 2 == 0 && $countones(syndrome) <= 6)
      return flip_pair(syndrome);
    data_bit = $urandom_range(55);
    return (64'd1 << data_bit) | {flip_syndrome(64'd1 << data_bit) ^ syndrome, 56'd0};
  endfunction

  // The first 7 rounds poison half the slots of two rows in every bank,
  // each with a double flip, so that every slot number sees the 28
  // syndromes of weight 2. The next 11 rounds poison every slot of four
  // rows, so that every slot number also sees the 163 syndromes of weight
  // 4 to 8. A batch of wide vectors updates each row before it is read,
  // and the slots beside a poisoned one are checked by the final readout.
  task automatic poison_sweep();
    localparam int PAIR_ROUNDS  = 7;
    localparam int HEAVY_ROUNDS = 11;
    logic [63:0] mask  [0:3][0:3][0:15];
    logic [55:0] value [0:3][0:3][0:15];
    logic [55:0] as_read;
    logic [7:0]  syndrome;
    bit          pair_round;
    int          rows;
    int          row;
    int          instance_index;

    for (int round = 0; round < PAIR_ROUNDS + HEAVY_ROUNDS; round++) begin
      pair_round = (round < PAIR_ROUNDS);
      rows       = pair_round ? 2 : 4;
      for (int group = 0; group < rows; group++) begin
        row = (5 * (4 * round + group)) % STREAM_COUNT;
        for (int bank = 0; bank < 4; bank++)
          for (int slot = 0; slot < SLOTS; slot++) begin
            value[group][bank][slot] = current_value(counter_of(bank, row, slot));
            mask[group][bank][slot]  = '0;
            if (pair_round && (bank + slot + round + group) % 2 == 0) begin
              instance_index = 4 * round + 2 * group + bank / 2;
              syndrome       = syndrome_of_weight(2, 2, (instance_index + slot) % 28);
              mask[group][bank][slot] = flip_pair(syndrome);
            end else if (!pair_round) begin
              instance_index = 16 * (round - PAIR_ROUNDS) + 4 * group + bank;
              syndrome       = syndrome_of_weight(4, 8, (instance_index + slot) % 163);
              if (instance_index < 163)
                mask[group][bank][slot] = flip_word(syndrome);
            end
            if (mask[group][bank][slot] != '0)
              post_flip(bank, row, slot, mask[group][bank][slot]);
          end
        for (int index = 0; index < BATCH_MAX; index++)
          append_vector(row, wide_vector(row, index), 7, 0);
      end
      drain(512);

      for (int group = 0; group < rows; group++) begin
        row = (5 * (4 * round + group)) % STREAM_COUNT;
        for (int bank = 0; bank < 4; bank++)
          for (int slot = 0; slot < SLOTS; slot++)
            if (mask[group][bank][slot] != '0) begin
              syndrome = flip_syndrome(mask[group][bank][slot]);
              as_read  = value[group][bank][slot] ^ mask[group][bank][slot][55:0];
              if (pair_round)
                exact_read(bank, row, slot, 1'b0, as_read, 1'b1,
                           $sformatf("poisoned slot, syndrome %02x", syndrome));
              exact_read(bank, row, slot, 1'b1, as_read, 1'b1,
                         $sformatf("poisoned slot, syndrome %02x, clear", syndrome));
              ledger_forgive(counter_of(bank, row, slot));
            end
      end
    end

    // Cleared slots count again
    for (int stream = 0; stream < STREAM_COUNT; stream++)
      for (int index = 0; index < BATCH_MAX; index++)
        append_vector(stream, wide_vector(stream, index), 7, 0);
    drain(600);
  endtask

  // One flip, one vector on stream 5 and a read of bank 1, row 5, slot 0
  // raised offset cycles after the vector's transfer. The output after is
  // set when the read came after the update.
  task automatic forward_trial(int offset, logic [63:0] mask, output bit after);
    logic [47:0] vector;
    logic [55:0] value;
    logic [55:0] data;
    bit          error;
    longint      ack_edge;
    int          lead;
    longint      read_edge;
    longint      transfer_edge;
    int          counter;

    counter = counter_of(1, 5, 0);
    value   = current_value(counter);
    vector  = '0;
    vector[LENGTH_LSB +: LENGTH_BITS] = 14'd100;
    vector[SIZE_LSB +: SIZE_BITS]     = 3'd2;

    @(negedge mgmt_clk);
    post_flip(1, 5, 0, mask);
    lead          = (offset + 40) / 4 + 1;
    read_edge     = longint'($floor(($realtime + lead * mgmt_period) / core_period + 0.5));
    transfer_edge = read_edge - offset;
    append_vector(5, vector, 0, transfer_edge);
    repeat (lead) @(negedge mgmt_clk);
    host_idle_time = $realtime;
    reg_access(address_of(1, 5, 0), 1'b0, data, error, ack_edge, 0);
    if (stream_last[5] != transfer_edge)
      fail($sformatf("forwarding vector transferred at %0d, planned %0d", stream_last[5], transfer_edge));
    idle(700);

    if (mask[55:0] != '0 && $countones(mask) == 2) begin
      after = 1'b0;
      if (data !== (value ^ mask[55:0]) || error !== 1'b1)
        fail($sformatf("poisoned slot at offset %0d read %0d error %0d, expected %0d error 1",
                       offset, data, error, value ^ mask[55:0]));
    end else if (data === value && error === 1'b1)
      after = 1'b0;
    else if (data === current_value(counter) && error === 1'b0)
      after = 1'b1;
    else begin
      after = 1'b0;
      fail($sformatf("offset %0d read %0d error %0d, expected %0d error 1 or %0d error 0",
                     offset, data, error, value, current_value(counter)));
    end
    $display("forwarding trial, offset %0d: read %0d error %0d", offset, data, error);
  endtask

  task automatic test_ecc_forward();
    int          low;
    int          high;
    int          middle;
    bit          after;
    logic [55:0] value;
    logic [63:0] mask;

    preload();

    // Bisect the read offset down to the first read after the update,
    // which takes the read cycle right behind it and is forwarded.
    low  = 150;
    high = 650;
    forward_trial(low, 64'd1 << 2, after);
    if (after)
      fail_now("read at the shortest offset came after the update");
    forward_trial(high, 64'd1 << 2, after);
    if (!after)
      fail_now("read at the longest offset came before the update");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      forward_trial(middle, 64'd1 << (middle % 56), after);
      if (after)
        high = middle;
      else
        low = middle;
    end
    $display("first read after the update at offset %0d", high);
    for (int step = 0; step < 3; step++)
      forward_trial(high + step, 64'd1 << (50 - step), after);
    forward_trial(low, 64'd1 << 57, after);

    // Poisoned slot at the forwarded offset
    value = current_value(counter_of(1, 5, 0));
    mask  = (64'd1 << 6) | (64'd1 << 44);
    forward_trial(high, mask, after);
    exact_read(1, 5, 0, 1'b1, value ^ mask[55:0], 1'b1, "forwarded poisoned slot, clear");
    ledger_forgive(counter_of(1, 5, 0));
    exact_read(1, 5, 0, 1'b0, '0, 1'b0, "forwarded poisoned slot after clear");

    drain(600);
    final_readout(5, 5);
  endtask

  // Core reset of minimum length, its edge A the first after offset clk
  // falling edges from the raise of a request that the host holds across
  // it. With refill set, the first batches since the last reset reach the
  // banks before the request, and the slot read is one that the first
  // vector since that reset increments, so that a response captured
  // before this reset is seldom zero.
  task automatic core_reset_in_access(input  int          offset,
                                      input  bit          clear,
                                      input  int          bank,
                                      input  bit          refill,
                                      output bit          captured,
                                      output logic [55:0] data);
    int          row;
    int          slot;
    int          counter;
    logic [11:0] address;
    bit          error;
    longint      ack_edge;
    realtime     ack_time;
    logic [55:0] readable [$];
    bit          found;
    string       kind;

    while (refill && cycle < up_cycle + 88)
      @(negedge clk);

    row  = $urandom_range(15);
    slot = 0;
    if (stream_next[row] > stream_epoch[row]) begin
      slot = $urandom_range(SLOTS - 1);
      for (int step = 0; step < SLOTS && increment_of(stream_vector[row][stream_epoch[row]], bank, slot) == '0; step++)
        slot = (slot + 1) % SLOTS;
    end
    counter = counter_of(bank, row, slot);
    address = address_of(bank, row, slot);
    kind    = clear ? "read with clear" : "read";

    @(negedge mgmt_clk);
    host_idle_time = $realtime;
    fork
      begin
        reg_access(address, clear, data, error, ack_edge, 200);
        ack_time = $realtime;
      end
      begin
        repeat (offset) @(negedge clk);
        readable_values(counter, readable);
        core_reset(4);
      end
    join

    // Response from before the reset, or zero once the core side takes requests
    captured = ack_time < edge_ns(reset_r + 70);
    found    = 1'b0;
    foreach (readable[index])
      found = found || data == readable[index];
    if (error || (captured && !found) || (!captured && (data != '0 || ack_time < edge_ns(reset_r + 76))))
      fail($sformatf("%s of %03x held across a core reset at A %0d, offset %0d (R %0d): read %0d error %0d, reg_ack seen at %0.3f ns",
                     kind, address, reset_a, offset, reset_r, data, error, ack_time));

    // Room for a second reg_ack
    while (cycle < up_cycle + 48)
      @(negedge clk);
    if (ack_request != host_request_id || ack_count != 1)
      fail($sformatf("%0d reg_ack for the request held across the core reset at A %0d",
                     (ack_request == host_request_id) ? ack_count : 0, reset_a));
  endtask

  // Sweeps the core reset over every clk cycle of an access at the present
  // mgmt_clk phase, from the raise of reg_req to the return of the done
  // level, for a read and a read with clear.
  task automatic core_reset_sweep();
    logic [11:0] address;
    logic [55:0] data;
    bit          error;
    longint      raise_edge;
    longint      ack_edge;
    realtime     phase;
    int          span;
    bit          captured;
    bit          refill;
    int          kept;
    int          nonzero;
    int          served;

    // Access length at this phase
    address = random_address(3);
    @(posedge mgmt_clk);
    phase = $realtime - edge_ns(cycle);
    @(negedge mgmt_clk);
    host_idle_time = $realtime;
    raise_edge     = mgmt_cycle + 1;
    reg_access(address, 1'b0, data, error, ack_edge, 0);
    check_count(address, 1'b0, data, error);

    // The raise is half a mgmt_clk cycle before edge S, and the done level
    // is low again two edges after reg_ack rises.
    span = int'($ceil((ack_edge - raise_edge + 2.5) * mgmt_period / core_period));

    // Offsets run down. Once a reset comes before the capture, so do the
    // rest, and their counters need no refill.
    kept    = 0;
    nonzero = 0;
    served  = 0;
    for (int clear = 0; clear < 2; clear++) begin
      refill = 1'b1;
      for (int offset = span; offset >= 0; offset--) begin
        core_reset_in_access(offset, clear, (offset + clear) % 4, refill, captured, data);
        if (captured) begin
          kept    = kept + 1;
          nonzero = nonzero + (data != '0);
        end else
          served = served + 1;
        refill = captured;
      end
    end
    $display("core reset sweep, mgmt_clk %0.3f ns after clk: 2 x %0d resets, %0d responses captured before the reset (%0d nonzero), %0d served after it",
             phase, span + 1, kept, nonzero, served);
    if (nonzero == 0 || served == 0)
      fail("core reset sweep did not reach both outcomes");
  endtask

  // Request raised in the first mgmt_clk cycle after rst_n rises.
  task automatic core_reset_then_access();
    logic [55:0] data;
    bit          error;
    longint      ack_edge;
    fork
      core_reset(4);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        @(negedge mgmt_clk);
        host_idle_time = $realtime;
        reg_access(address_of(2, 4, 1), 1'b0, data, error, ack_edge, 200);
        if (data != '0 || error)
          fail($sformatf("request after the core reset read %0d error %0d", data, error));
        if ($realtime < edge_ns(reset_r + 76))
          fail("request after the core reset acknowledged before the core side took requests");
      end
    join
  endtask

  // Three sweeps, each at a mgmt_clk phase a third of a clk period on
  // from the last.
  task automatic test_reset_core();
    clear_streams();
    generate_traffic(0, 15, 4000);
    power_up(16, 10);
    start_traffic(up_cycle);
    start_polling(-1, 25);
    idle(500);
    for (int phase = 0; phase < 3; phase++) begin
      stop_polling();
      core_reset_sweep();
      shift_mgmt_clock(core_period / 3.0);
      start_polling(-1, 25);
      idle(400);
    end
    stop_polling();
    core_reset_then_access();
    start_polling(-1, 25);
    idle(1200);
    stop_polling();
    traffic_on = 1'b0;
    drain(600);
    final_readout(0, 15);
  endtask

  // Counters of rows 14 and 15 are static here, so an outcome is exact.
  function automatic int static_counter(int start, logic [55:0] avoid_first, logic [55:0] avoid_second);
    int counter;
    for (int step = 0; step < 128; step++) begin
      counter = counter_of((start + step) % 4, 14 + ((start + step) / 4) % 2, ((start + step) / 8) % SLOTS);
      if (current_value(counter) != '0 && current_value(counter) != avoid_first && current_value(counter) != avoid_second)
        return counter;
    end
    return -1;
  endfunction

  // Management reset of minimum length at edge offset of an access. A
  // holding host keeps its request across the reset, the other drops it
  // and raises a new one in the first cycle after the reset. A negative
  // offset raises the request that many edges after the reset falls.
  task automatic mgmt_reset_in_access(int offset, bit hold, bit clear, int start);
    int          first;
    int          second;
    logic [55:0] first_value;
    logic [55:0] data;
    bit          error;
    bit          acked;
    longint      ack_edge;

    first       = static_counter(start, '0, '0);
    first_value = current_value(first);
    second      = static_counter(start + 37, first_value, first_value);
    if (first < 0 || second < 0)
      fail_now("no nonzero static counter left");

    @(negedge mgmt_clk);
    while (reg_ack !== 1'b0)
      @(negedge mgmt_clk);
    if (offset < 0) begin
      mgmt_rst_n = 1'b0;
      reset_m    = mgmt_cycle + 1;
      reset_q    = -1;
      repeat (-offset) @(negedge mgmt_clk);
    end
    reg_addr        = address_of(first / 256, (first / 16) % 16, first % 16);
    reg_clear       = clear;
    reg_req         = 1'b1;
    host_request_id = host_request_id + 1;
    acked           = 1'b0;
    for (int step = 0; step < offset; step++) begin
      @(negedge mgmt_clk);
      if (reg_req && reg_ack === 1'b1) begin
        acked = 1'b1;
        data  = reg_rdata;
        error = reg_error;
        reg_req = 1'b0;
      end
    end

    // Reset, with the host watching
    if (offset >= 0) begin
      mgmt_rst_n = 1'b0;
      reset_m    = mgmt_cycle + 1;
      reset_q    = -1;
    end
    if (!hold)
      reg_req = 1'b0;
    for (int step = (offset < 0) ? -offset : 0; step < 8; step++) begin
      @(negedge mgmt_clk);
      if (reg_req && reg_ack === 1'b1) begin
        acked = 1'b1;
        data  = reg_rdata;
        error = reg_error;
        reg_req = 1'b0;
      end
    end
    mgmt_rst_n = 1'b1;
    reset_q    = mgmt_cycle + 1;
    @(negedge mgmt_clk);

    if (acked) begin
      if (data != first_value || error)
        fail($sformatf("access acknowledged before the management reset read %0d error %0d, expected %0d",
                       data, error, first_value));
      if (clear)
        cleared[first] += first_value;
    end else if (hold) begin
      do
        @(negedge mgmt_clk);
      while (reg_ack !== 1'b1 && mgmt_cycle < reset_q + 40);
      if (reg_ack !== 1'b1)
        fail_now("request held across the management reset not served");
      if (mgmt_cycle < reset_q + 7)
        fail($sformatf("held request acknowledged at Q+%0d", mgmt_cycle - reset_q));
      if (!((reg_rdata == first_value) || (clear && reg_rdata == '0)) || reg_error)
        fail($sformatf("request held across the management reset read %0d error %0d, expected %0d",
                       reg_rdata, reg_error, first_value));
      reg_req = 1'b0;
      while (reg_ack !== 1'b0)
        @(negedge mgmt_clk);
      if (clear)
        cleared[first] += first_value;
    end else begin
      host_idle_time = $realtime;
      reg_access(address_of(second / 256, (second / 16) % 16, second % 16), 1'b0, data, error, ack_edge, 24);
      if (data != current_value(second) || error)
        fail($sformatf("first access after the management reset read %0d error %0d, expected %0d",
                       data, error, current_value(second)));
      if (ack_edge < reset_q + 7)
        fail($sformatf("first access after the management reset acknowledged at Q+%0d", ack_edge - reset_q));
      reg_access(address_of(first / 256, (first / 16) % 16, first % 16), 1'b0, data, error, ack_edge, 0);
      if (clear && data == '0)
        cleared[first] += first_value;
      else if (data != first_value || error)
        fail($sformatf("access cut short by the management reset left %0d error %0d, expected %0d",
                       data, error, first_value));
    end
    host_idle_time = $realtime;
    idle(20);
  endtask

  task automatic test_reset_mgmt();
    clear_streams();
    generate_traffic(0, 13, 1800);
    generate_traffic(14, 15, 30);
    power_up(16, 10);
    start_traffic(up_cycle);
    idle(800);

    // A request raised up to M+2 can reach the core side and lose its
    // level there while the bank access is in flight.
    mgmt_period = 4.013;
    for (int offset = -3; offset < 0; offset++) begin
      mgmt_reset_in_access(offset, 1'b1, 1'b0, 70 - offset);
      mgmt_reset_in_access(offset, 1'b1, 1'b1, 90 - 7 * offset);
    end
    for (int offset = 0; offset < 12; offset++) begin
      mgmt_reset_in_access(offset, 1'b0, offset % 2, offset * 3);
      mgmt_reset_in_access(offset, 1'b1, (offset + 1) % 2, offset * 5 + 1);
    end
    mgmt_period = 4.0;
    start_polling(-1, 25);
    idle(300);
    stop_polling();
    traffic_on = 1'b0;
    drain(600);
    final_readout(0, 15);
  endtask

  // Both resets at minimum length from power-up, then together in mid
  // traffic with a request held and with one raised after. The run starts
  // from random register values, so every counter is read once the
  // power-up traffic has drained.
  task automatic test_reset_both();
    logic [55:0] data;
    bit          error;
    longint      ack_edge;

    clear_streams();
    generate_traffic(0, 15, 700);
    start_traffic(0);
    fork
      power_up(4, 8);
      begin
        @(negedge mgmt_clk);
        host_idle_time = $realtime;
        reg_access(address_of(3, 7, 2), 1'b0, data, error, ack_edge, 200);
        if (data != '0 || error)
          fail($sformatf("request held across power-up read %0d error %0d", data, error));
      end
    join
    start_polling(-1, 25);
    idle(1000);
    stop_polling();

    // Counts after power-up from a random state
    traffic_on = 1'b0;
    drain(600);
    final_readout(0, 15);
    traffic_on = 1'b1;

    // Together, request held
    @(negedge mgmt_clk);
    host_idle_time = $realtime;
    fork
      begin
        reg_access(address_of(0, 9, 0), 1'b1, data, error, ack_edge, 200);
        if (data != '0 || error)
          fail($sformatf("request held across both resets read %0d error %0d", data, error));
      end
      core_reset(4);
      mgmt_reset(8);
    join
    start_polling(-1, 25);
    idle(800);
    stop_polling();

    // Management reset first, core reset inside it, new request after
    @(negedge mgmt_clk);
    fork
      mgmt_reset(8);
      begin
        #9.0;
        core_reset(4);
      end
      begin
        wait (mgmt_rst_n === 1'b0);
        wait (mgmt_rst_n === 1'b1);
        @(negedge mgmt_clk);
        host_idle_time = $realtime;
        reg_access(address_of(1, 12, 4), 1'b0, data, error, ack_edge, 200);
        if (data != '0 || error)
          fail($sformatf("request after both resets read %0d error %0d", data, error));
      end
    join
    start_polling(-1, 25);
    idle(1000);
    stop_polling();
    traffic_on = 1'b0;
    drain(600);
    $display("%0d transfers, %0d stall cycles, %0d register accesses", transfers, stall_cycles, polls);
    if (stall_cycles != 0 || ready_low_cycles != 0)
      fail($sformatf("%0d stall cycles and %0d cycles of ready low inside the traffic contract, %s",
                     stall_cycles, ready_low_cycles, first_ready_low));
    final_readout(0, 15);
  endtask

  // ===============================================================
  // Wide counts and flip sweep
  // ===============================================================
  // Preloads cycle through a random value, its complement, a run of ones
  // above a low part about to carry, and a value about to wrap at 2^56.
  function automatic logic [55:0] wide_value(int bank, int row, int slot, logic [55:0] previous);
    logic [55:0] value;
    int          run;

    value = 56'({$urandom, $urandom});
    if (row % 4 == 1)
      value = ~previous;
    else if (row % 4 == 2) begin
      run          = (row * 7 + slot * 3 + bank) % 43;
      value[55:14] = value[55:14] | ((42'd1 << run) - 42'd1);
      value[13:0]  = 14'h3FFF - 14'($urandom_range(3));
    end else if (row % 4 == 3)
      value = 56'hFF_FFFF_FFFF_FFFF - 56'($urandom_range(3));
    return value;
  endfunction

  // Eight consecutive indices of a stream reach every slot of every bank.
  function automatic logic [47:0] wide_vector(int stream, int index);
    logic [47:0] vector;
    vector = '0;
    vector[LENGTH_LSB +: LENGTH_BITS]     = 14'($urandom_range(1518, 64));
    vector[CAST_LSB +: CAST_BITS]         = 2'((index + stream) % 3);
    vector[PRIORITY_LSB +: PRIORITY_BITS] = 3'(index + stream);
    vector[QUEUE_LSB +: QUEUE_BITS]       = 3'(3 * index + stream);
    vector[SIZE_LSB +: SIZE_BITS]         = 3'(5 * index + stream);
    vector[ERRORS_LSB +: ERRORS_BITS]     = 4'($urandom);
    if (index % 11 == 5)
      vector[RESERVED_LSB +: RESERVED_BITS] = 19'($urandom_range(19'h7FFFF, 1));
    return vector;
  endfunction

  // One single-bit flip in every slot of rows 0 to 15. Over rows and
  // rounds a slot of one bank sees every bit position of its word. Round
  // 0 also writes the preload, as the codeword XORed onto the swept zero.
  task automatic post_wide_flips(int round);
    logic [55:0] previous [0:SLOTS-1];
    logic [55:0] value;
    logic [63:0] mask;
    int          applied;
    int          words;

    applied = row_flips_applied;
    words   = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < STREAM_COUNT; row++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          mask = 64'd1 << ((row * 4 + round + 7 * slot + 13 * bank) % 64);
          if (round == 0) begin
            value          = wide_value(bank, row, slot, previous[slot]);
            previous[slot] = value;
            accepted_total[counter_of(bank, row, slot)] = value;
            mask = mask ^ codeword(value);
          end
          flip_slot(bank, row, slot, mask);
          if (slot < RAMS)
            words = words + 1;
        end
    #0.1;
    if (row_flips_applied != applied + words)
      fail_now($sformatf("round %0d: SRAM models took %0d of %0d flipped words",
                         round, row_flips_applied - applied, words));
  endtask

  // Even rounds fill whole batches. Odd rounds leave 3 to 6 vectors per
  // stream, which every stream flushes at the same time, so that short
  // batches meet a full crossbar and wait in the combiner buffers.
  task automatic test_wide();
    longint base;
    int     count;

    clear_streams();
    power_up(16, 10);
    start_traffic(up_cycle);

    for (int round = 0; round < 8; round++) begin
      post_wide_flips(round);
      base = cycle + 4;
      for (int stream = 0; stream < STREAM_COUNT; stream++) begin
        count = (round % 2 == 0) ? BATCH_MAX : 3 + (stream + round / 2) % 4;
        for (int index = 0; index < count; index++)
          append_vector(stream, wide_vector(stream, stream_count[stream]), 6, base);
      end
      drain(600);
    end
    $display("%0d transfers, %0d flips applied", transfers, row_flips_applied);
    final_readout(0, 15);
  endtask

  // ===============================================================
  // Run
  // ===============================================================
  initial begin
    errors           = 0;
    cycle            = 0;
    mgmt_cycle       = 0;
    reset_a          = 1;
    reset_r          = -1;
    reset_m          = 1;
    reset_q          = -1;
    engine_up        = 1'b0;
    up_cycle         = 0;
    traffic_on       = 1'b0;
    stream_base      = 0;
    transfers        = 0;
    stall_cycles     = 0;
    ready_low_cycles = 0;
    first_ready_low  = "";
    window_start     = 0;
    window_end       = 0;
    window_transfers = 0;
    window_stalls    = 0;
    use_file_totals  = 1'b0;
    host_request_id  = 0;
    host_idle_time   = -1.0;
    last_sample_edge = -100;
    poll_on          = 1'b0;
    poll_busy        = 1'b0;
    polls            = 0;
    ack_prev         = 1'b0;
    req_next         = 1'b0;
    ack_request      = -1;
    ack_count        = 0;
    ack_data         = '0;
    ack_error        = 1'b0;
    req_low_edge     = -1;
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      ready_seen[stream]    = 1'b0;
      offered_at_up[stream] = 1'b0;
    end
    clear_streams();
    ledger_reset();
    clear_flips();

    // Pins
    clk             = 1'b0;
    mgmt_clk        = 1'b0;
    rst_n           = 1'b0;
    mgmt_rst_n      = 1'b0;
    rx_status_valid = '0;
    tx_status_valid = '0;
    rx_status_data  = '0;
    tx_status_data  = '0;
    reg_req         = 1'b0;
    reg_clear       = 1'b0;
    reg_addr        = '0;
    scan_en         = 1'b0;
    scan_in         = '0;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    mgmt_period     = 4.0;
    mgmt_offset     = 1.37;
    mgmt_shift      = 0.0;
    watchdog_cycles = 150000;
    // The poison sweep alone reads about 3,500 counters
    if (test_name == "ecc_double")
      watchdog_cycles = 300000;
    void'($urandom(seed));
    $display("test %s, clk period %0.3f ns", test_name, core_period);

    fork
      run_core_clock();
      run_mgmt_clock();
      run_watchdog();
      run_stream_driver();
      run_ack_monitor();
    join_none

    case (test_name)
      "workload":    test_workload();
      "inphase":     test_contract("inphase", -1);
      "spaced6":     test_contract("spaced6", 2);
      "idle":        test_idle();
      "lengths":     test_lengths();
      "ecc_single":  test_ecc_single();
      "ecc_double":  test_ecc_double();
      "ecc_forward": test_ecc_forward();
      "reset_core":  test_reset_core();
      "reset_mgmt":  test_reset_mgmt();
      "reset_both":  test_reset_both();
      "wide":        test_wide();
      default:       fail_now($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (errors != 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
