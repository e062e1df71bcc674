// ======================================================================
// mib_crossbar.sv               Delta vector crossbar, combiners to banks
// ======================================================================
module mib_crossbar
  import mib_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int ROW_INDEX = $clog2(STREAMS)
) (
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        scan_en,

  input  logic [INTAKES-1:0]                          send_valid,
  input  logic [INTAKES-1:0][BANK_BITS-1:0]           send_bank,
  input  logic [INTAKES-1:0][ROW_INDEX-1:0]           send_row,
  input  logic [INTAKES-1:0][BANKS-1:0][DELTA_VECTOR-1:0] send_data,
  output logic [INTAKES-1:0]                          send_grant,

  output logic [BANKS-1:0]                            delta_valid,
  output logic [BANKS-1:0][ROW_BITS-1:0]              delta_row,
  output logic [BANKS-1:0][DELTA_VECTOR-1:0]          delta_data,
  input  logic [BANKS-1:0]                            delta_credit,
  output logic                                        engine_up
);

  logic [BANKS-1:0][INTAKES-1:0]                    request;
  logic [BANKS-1:0][INTAKES-1:0][DELTA_VECTOR-1:0]  request_data;
  logic [BANKS-1:0][INTAKES-1:0]                    grant;
  logic [BANKS-1:0]                                 bank_up;

  // Combiner c offers row k of its batch only to bank k
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_output
    for (genvar source = 0; source < INTAKES; source++) begin : g_source
      assign request[bank][source]      = send_valid[source] & (send_bank[source] == BANK_BITS'(bank));
      assign request_data[bank][source] = send_data[source][bank];
    end

    mib_crossbar_output u_output (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .request      (request[bank]),
      .request_row  (send_row),
      .request_data (request_data[bank]),
      .grant        (grant[bank]),
      .delta_valid  (delta_valid[bank]),
      .delta_row    (delta_row[bank]),
      .delta_data   (delta_data[bank]),
      .delta_credit (delta_credit[bank]),
      .bank_up      (bank_up[bank])
    );
  end

  always_comb begin
    send_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      send_grant = send_grant | grant[bank];
    end
  end

  assign engine_up = &bank_up;

endmodule
