// ======================================================================
// mib_scan_tb.sv                Scan shift flush of every chain
// ======================================================================
module mib_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS, CHAIN_LENGTH and LONGEST come from the chain report of the level.
  `include "chains.svh"

  localparam int WINDOW  = LONGEST + 64;
  localparam int CYCLES  = LONGEST + 2 * WINDOW;

  // ---------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------
  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef MIB_SCAN_ENGINE
  mib_engine dut (
    .clk             (clk),
    .mgmt_clk        (clk),
    .rst_n           (1'b1),
    .mgmt_rst_n      (1'b1),
    .rx_status_valid ('0),
    .rx_status_ready (),
    .rx_status_data  ('0),
    .tx_status_valid ('0),
    .tx_status_ready (),
    .tx_status_data  ('0),
    .reg_req         (1'b0),
    .reg_clear       (1'b0),
    .reg_addr        ('0),
    .reg_ack         (),
    .reg_rdata       (),
    .reg_error       (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  mib_bank dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .delta_valid  (1'b0),
    .delta_row    ('0),
    .delta_data   ('0),
    .delta_credit (),
    .req_valid    (1'b0),
    .req_clear    (1'b0),
    .req_row      ('0),
    .req_slot     ('0),
    .rsp_valid    (),
    .rsp_data     (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // ---------------------------------------------------------------
  // Shift clock
  // ---------------------------------------------------------------
  // Both clocks share the 10 ns shift clock, as in shift mode.
  initial begin
    clk = 1'b0;
    forever
      #5 clk = ~clk;
  end

  // ---------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------
  // Every chain takes its own random stream. The output is sampled and
  // the next input bit applied at each falling edge, so a chain of N
  // flops returns bit c at falling edge c + N. Each flop passes SI
  // inverted to QN, so the stream comes back inverted when N is odd.
  logic [CHAINS-1:0] sent     [0:CYCLES-1];
  logic [CHAINS-1:0] received [0:CYCLES-1];
  int                errors;

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    errors  = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        sent[cycle][chain] = 1'($urandom);
      scan_in = sent[cycle];
    end

    // Delay and polarity at which each chain repeats its stream over the
    // last WINDOW samples
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found_delay;
      int found_polarity;
      int hits;
      string polarity_name;
      found_delay = -1;
      found_polarity = 0;
      hits = 0;
      for (int delay = 1; delay <= LONGEST + WINDOW; delay++)
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit same;
          same = 1'b1;
          for (int cycle = CYCLES - WINDOW; cycle < CYCLES && same; cycle++)
            same = received[cycle][chain] === (sent[cycle - delay][chain] ^ 1'(polarity));
          if (same) begin
            found_delay = delay;
            found_polarity = polarity;
            hits = hits + 1;
          end
        end
      polarity_name = found_polarity ? "inverted" : "upright";
      if (hits == 1 && found_delay == CHAIN_LENGTH[chain] && found_polarity == CHAIN_LENGTH[chain] % 2)
        $display("PASS  chain %0d: %0d flops, %s, as reported", chain, found_delay, polarity_name);
      else begin
        errors = errors + 1;
        if (hits == 0)
          $display("FAIL  chain %0d: the stream does not come back, %0d flops expected", chain, CHAIN_LENGTH[chain]);
        else
          $display("FAIL  chain %0d: %0d flops, %s, %0d reported (%0d matching delays)", chain, found_delay,
                   polarity_name, CHAIN_LENGTH[chain], hits);
      end
    end

    $display("FIGURE scan_chains %0d failed %0d", CHAINS, errors);
    if (errors != 0)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
