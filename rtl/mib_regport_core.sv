// ======================================================================
// mib_regport_core.sv           Register port, core clock side
// ======================================================================
module mib_regport_core
  import mib_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                engine_up,

  input  logic                                request_level,
  input  logic [ADDR_BITS-1:0]                request_address,
  input  logic                                request_clear,
  output logic                                done,
  output logic [WORD_BITS-1:0]                response,

  output logic [BANKS-1:0]                    req_valid,
  output logic                                req_clear,
  output logic [ROW_BITS-1:0]                 req_row,
  output logic [SLOT_BITS-1:0]                req_slot,
  input  logic [BANKS-1:0]                    rsp_valid,
  input  logic [BANKS-1:0][WORD_BITS-1:0]     rsp_data
);

  // ---------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------
  logic                 request_seen;
  logic                 busy;
  logic                 take;
  logic                 capture;
  logic [BANK_BITS-1:0] bank;
  logic                 request_clk;

  mib_sync u_request_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  assign take    = request_seen & ~busy & ~done & engine_up;
  assign capture = |rsp_valid;
  assign bank    = request_address[ADDR_BITS-1 -: BANK_BITS];

  mib_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_clear <= request_clear;
    req_row   <= request_address[SLOT_BITS +: ROW_BITS];
    req_slot  <= request_address[0 +: SLOT_BITS];
  end

  // ---------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------
  // A management reset can drop the request level while a bank access
  // is in flight, so busy holds the gate open until its response.
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = reset | ~engine_up | request_seen | busy | done;

  mib_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------
  // Handshake state
  // ---------------------------------------------------------------
  // A response that arrives after the request level has fallen raises
  // no done, since the management side no longer waits for it.
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      req_valid <= '0;
      busy      <= 1'b0;
      done      <= 1'b0;
    end else begin
      for (int index = 0; index < BANKS; index++) begin
        req_valid[index] <= take & (bank == BANK_BITS'(index));
      end
      busy <= take | (busy & ~capture);
      done <= request_seen & (done | capture);
    end
  end

  // ---------------------------------------------------------------
  // Return register
  // ---------------------------------------------------------------
  logic                 return_clk;
  logic [WORD_BITS-1:0] return_select;

  always_comb begin
    return_select = '0;
    for (int index = 0; index < BANKS; index++) begin
      return_select = return_select | ({WORD_BITS{rsp_valid[index]}} & rsp_data[index]);
    end
  end

  mib_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    response <= return_select;
  end

endmodule
