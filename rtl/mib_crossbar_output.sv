// ======================================================================
// mib_crossbar_output.sv        Crossbar arbiter and bank output register
// ======================================================================
module mib_crossbar_output
  import mib_pkg::*;
#(
  localparam int SOURCE_BITS = $clog2(INTAKES),
  localparam int ROW_INDEX   = $clog2(STREAMS),
  localparam int CREDIT_BITS = $clog2(CREDITS + 1)
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic [INTAKES-1:0]                    request,
  input  logic [INTAKES-1:0][ROW_INDEX-1:0]     request_row,
  input  logic [INTAKES-1:0][DELTA_VECTOR-1:0]  request_data,
  output logic [INTAKES-1:0]                    grant,

  output logic                                  delta_valid,
  output logic [ROW_BITS-1:0]                   delta_row,
  output logic [DELTA_VECTOR-1:0]               delta_data,
  input  logic                                  delta_credit,
  output logic                                  bank_up
);

  // ---------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------
  logic [CREDIT_BITS-1:0] credits;
  logic [SOURCE_BITS-1:0] last_grant;
  logic [SOURCE_BITS-1:0] grant_source;
  logic                   send;

  always_comb begin
    grant        = '0;
    grant_source = last_grant;
    for (int step = 1; step <= INTAKES; step++) begin
      if (grant == '0 && credits != '0 && request[SOURCE_BITS'(last_grant + step)]) begin
        grant_source        = SOURCE_BITS'(last_grant + step);
        grant[grant_source] = 1'b1;
      end
    end
  end

  assign send = |grant;

  // ---------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------
  // A credit comes back only while the counter is below full, and the
  // counter stays below full from reset until the sweep has returned all
  // three and after every send, so the gate needs no term from the
  // bank's credit port or the output valid.
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = reset | (credits != CREDIT_BITS'(CREDITS)) | (|request);

  mib_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------
  // Credits and output valid
  // ---------------------------------------------------------------
  // The bank's credit enters the counter without a register, so the
  // credit loop stays within the depth of the bank queue.
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      credits     <= '0;
      last_grant  <= '0;
      delta_valid <= 1'b0;
      bank_up     <= 1'b0;
    end else begin
      credits     <= credits + CREDIT_BITS'(delta_credit) - CREDIT_BITS'(send);
      delta_valid <= send;
      if (send) begin
        last_grant <= grant_source;
      end
      if (delta_credit) begin
        bank_up <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------
  logic                    output_clk;
  logic [ROW_INDEX-1:0]    row_select;
  logic [DELTA_VECTOR-1:0] data_select;
  logic [ROW_INDEX-1:0]    row_held;

  always_comb begin
    row_select  = '0;
    data_select = '0;
    for (int source = 0; source < INTAKES; source++) begin
      row_select  = row_select  | ({ROW_INDEX{grant[source]}} & request_row[source]);
      data_select = data_select | ({DELTA_VECTOR{grant[source]}} & request_data[source]);
    end
  end

  mib_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    row_held   <= row_select;
    delta_data <= data_select;
  end

  assign delta_row = ROW_BITS'(row_held);

endmodule
