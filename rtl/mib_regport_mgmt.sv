// ======================================================================
// mib_regport_mgmt.sv           Register port, management clock side
// ======================================================================
module mib_regport_mgmt
  import mib_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  reg_req,
  input  logic                  reg_clear,
  input  logic [ADDR_BITS-1:0]  reg_addr,
  output logic                  reg_ack,
  output logic [COUNT_BITS-1:0] reg_rdata,
  output logic                  reg_error,

  output logic                  request_level,
  output logic [ADDR_BITS-1:0]  request_address,
  output logic                  request_clear,
  input  logic                  done,
  input  logic [WORD_BITS-1:0]  response
);

  // ---------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------
  logic done_seen;
  logic issue;
  logic capture;
  logic request_clk;

  mib_sync u_done_sync (
    .clk      (clk),
    .async_in (done),
    .sync_out (done_seen)
  );

  // A new request waits until the done level of the previous one has
  // fallen, so that a late done is never taken as its acknowledge.
  assign issue   = reg_req & ~reg_ack & ~request_level & ~done_seen;
  assign capture = request_level & done_seen;

  mib_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= reg_addr;
    request_clear   <= reg_clear;
  end

  // ---------------------------------------------------------------
  // Handshake state
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      reg_error     <= 1'b0;
    end else begin
      request_level <= issue | (request_level & ~done_seen);
      reg_ack       <= capture | (reg_ack & reg_req);
      if (capture) begin
        reg_error <= |response[COUNT_BITS +: CHECK_BITS];
      end
    end
  end

  // ---------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------
  logic response_clk;

  mib_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_rdata <= response[COUNT_BITS-1:0];
  end

endmodule
