// ======================================================================
// mib_xcheck_tb.sv              Four-state reset check of mib_engine
// ======================================================================
module mib_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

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

  integer cycle;
  integer mgmt_cycle;
  integer errors;
  integer acks;
  logic   core_judged;
  logic   mgmt_judged;

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------
  initial begin
    clk   = 1'b0;
    cycle = 0;
    forever begin
      #0.5 clk = 1'b1;
      cycle = cycle + 1;
      #0.5 clk = 1'b0;
    end
  end

  initial begin
    mgmt_clk   = 1'b0;
    mgmt_cycle = 0;
    #1.37;
    forever begin
      #2.0 mgmt_clk = 1'b1;
      mgmt_cycle = mgmt_cycle + 1;
      #2.0 mgmt_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Control outputs, from the edge at which each reset has acted
  // ---------------------------------------------------------------
  always @(negedge clk)
    if (core_judged === 1'b1 && ^{rx_status_ready, tx_status_ready, scan_out} === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("XCHECK FAIL at %0.3f ns: rx_status_ready %b tx_status_ready %b scan_out %b",
                 $realtime, rx_status_ready, tx_status_ready, scan_out);
    end

  always @(negedge mgmt_clk)
    if (mgmt_judged === 1'b1 && reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("XCHECK FAIL at %0.3f ns: reg_ack %b", $realtime, reg_ack);
    end

  // ---------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------
  task access(input [11:0] address);
    integer waited;
    begin
      @(negedge mgmt_clk);
      reg_addr  = address;
      reg_clear = 1'b0;
      reg_req   = 1'b1;
      waited    = 0;
      while (reg_ack !== 1'b1 && waited < 200) begin
        @(negedge mgmt_clk);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1 || ^{reg_rdata, reg_error} === 1'bx) begin
        errors = errors + 1;
        $display("XCHECK FAIL at %0.3f ns: access %h gave ack %b data %h error %b",
                 $realtime, address, reg_ack, reg_rdata, reg_error);
      end
      acks      = acks + 1;
      reg_req   = 1'b0;
      reg_addr  = 12'bx;
      reg_clear = 1'bx;
      waited    = 0;
      while (reg_ack !== 1'b0 && waited < 20) begin
        @(negedge mgmt_clk);
        waited = waited + 1;
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Reset from X, a few vectors and accesses
  // ---------------------------------------------------------------
  // Idle data and address stay unknown, so only valid and req can steer.
  initial begin
    errors          = 0;
    acks            = 0;
    core_judged     = 1'b0;
    mgmt_judged     = 1'b0;
    rx_status_valid = 8'h00;
    tx_status_valid = 8'h00;
    rx_status_data  = 'x;
    tx_status_data  = 'x;
    reg_req         = 1'b0;
    reg_clear       = 1'bx;
    reg_addr        = 'x;
    scan_en         = 1'b0;
    scan_in         = '0;
    rst_n           = 1'b0;
    mgmt_rst_n      = 1'b0;

    // Minimum lengths, four clk and eight mgmt_clk cycles. Edge 1 of each
    // clock is A or M, so ready is judged from A+2 and reg_ack from M+3.
    fork
      begin
        wait (cycle == 3);
        @(negedge clk);
        core_judged = 1'b1;
        wait (cycle == 4);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait (mgmt_cycle == 4);
        @(negedge mgmt_clk);
        mgmt_judged = 1'b1;
        wait (mgmt_cycle == 8);
        @(negedge mgmt_clk);
        mgmt_rst_n = 1'b1;
      end
    join

    // One vector on two streams once ready is up
    wait (rx_status_ready[0] === 1'b1 && tx_status_ready[7] === 1'b1);
    @(negedge clk);
    rx_status_valid[0]       = 1'b1;
    rx_status_data[47:0]     = 48'h0000_0044_0040;
    tx_status_valid[7]       = 1'b1;
    tx_status_data[383:336]  = 48'h0000_0091_0100;
    @(negedge clk);
    rx_status_valid          = 8'h00;
    tx_status_valid          = 8'h00;
    rx_status_data           = 'x;
    tx_status_data           = 'x;

    access(12'h000);
    repeat (400) @(negedge clk);
    access(12'h400);
    access(12'h4F0);
    access(12'hFFF);
    repeat (50) @(negedge clk);

    if (errors == 0 && acks == 4)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
