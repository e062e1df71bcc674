// ======================================================================
// mib_engine.sv                 Statistics engine top level
// ======================================================================
module mib_engine
  import mib_pkg::*;
(
  input  logic [PORTS-1:0]             rx_status_valid,
  output logic [PORTS-1:0]             rx_status_ready,
  input  logic [PORTS*VECTOR_BITS-1:0] rx_status_data,
  input  logic [PORTS-1:0]             tx_status_valid,
  output logic [PORTS-1:0]             tx_status_ready,
  input  logic [PORTS*VECTOR_BITS-1:0] tx_status_data,

  input  logic                         reg_req,
  input  logic                         reg_clear,
  input  logic [ADDR_BITS-1:0]         reg_addr,
  output logic                         reg_ack,
  output logic [COUNT_BITS-1:0]        reg_rdata,
  output logic                         reg_error,

  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         mgmt_clk,
  input  logic                         mgmt_rst_n,

  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0]        scan_out
);

  localparam int GROUP        = STREAMS_PER_IN * VECTOR_BITS;
  localparam int ENTRY_BITS   = ERRORS_LSB + ERRORS_BITS;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int STREAM_BITS  = $clog2(STREAMS_PER_IN);
  localparam int ADDRESS_BITS = STREAM_BITS + POINTER_BITS;
  localparam int BANK_BITS    = $clog2(BANKS);
  localparam int ROW_INDEX    = $clog2(STREAMS);

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------
  // The ready registers take the synchronizer output directly, so
  // ready falls one edge before the logic behind it enters reset.
  logic core_reset_early;
  logic core_reset;
  logic mgmt_reset_early;
  logic mgmt_reset;
  logic bank_rst_n;

  mib_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset_early)
  );

  mib_reset_sync u_mgmt_reset_sync (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .reset (mgmt_reset_early)
  );

  always_ff @(posedge clk) begin
    core_reset <= core_reset_early;
  end

  always_ff @(posedge mgmt_clk) begin
    mgmt_reset <= mgmt_reset_early;
  end

  assign bank_rst_n = ~core_reset;

  // ---------------------------------------------------------------
  // Intakes
  // ---------------------------------------------------------------
  logic                                                    engine_up;
  logic [INTAKES-1:0][STREAMS_PER_IN-1:0][POINTER_BITS-1:0] fill;
  logic [INTAKES-1:0][STREAMS_PER_IN-1:0][POINTER_BITS-1:0] read_pointer;
  logic [INTAKES-1:0][STREAMS_PER_IN-1:0]                  pop;
  logic [INTAKES-1:0]                                      read_enable;
  logic [INTAKES-1:0][ADDRESS_BITS-1:0]                    read_address;
  logic [INTAKES-1:0][ENTRY_BITS-1:0]                      read_data;

  mib_intake u_intake0 (
    .clk          (clk),
    .reset        (core_reset),
    .ready_reset  (core_reset_early),
    .engine_up    (engine_up),
    .scan_en      (scan_en),
    .status_valid (rx_status_valid[3:0]),
    .status_ready (rx_status_ready[3:0]),
    .status_data  (rx_status_data[GROUP-1:0]),
    .fill         (fill[0]),
    .read_pointer (read_pointer[0]),
    .pop          (pop[0]),
    .read_enable  (read_enable[0]),
    .read_address (read_address[0]),
    .read_data    (read_data[0])
  );

  mib_intake u_intake1 (
    .clk          (clk),
    .reset        (core_reset),
    .ready_reset  (core_reset_early),
    .engine_up    (engine_up),
    .scan_en      (scan_en),
    .status_valid (rx_status_valid[7:4]),
    .status_ready (rx_status_ready[7:4]),
    .status_data  (rx_status_data[2*GROUP-1:GROUP]),
    .fill         (fill[1]),
    .read_pointer (read_pointer[1]),
    .pop          (pop[1]),
    .read_enable  (read_enable[1]),
    .read_address (read_address[1]),
    .read_data    (read_data[1])
  );

  mib_intake u_intake2 (
    .clk          (clk),
    .reset        (core_reset),
    .ready_reset  (core_reset_early),
    .engine_up    (engine_up),
    .scan_en      (scan_en),
    .status_valid (tx_status_valid[3:0]),
    .status_ready (tx_status_ready[3:0]),
    .status_data  (tx_status_data[GROUP-1:0]),
    .fill         (fill[2]),
    .read_pointer (read_pointer[2]),
    .pop          (pop[2]),
    .read_enable  (read_enable[2]),
    .read_address (read_address[2]),
    .read_data    (read_data[2])
  );

  mib_intake u_intake3 (
    .clk          (clk),
    .reset        (core_reset),
    .ready_reset  (core_reset_early),
    .engine_up    (engine_up),
    .scan_en      (scan_en),
    .status_valid (tx_status_valid[7:4]),
    .status_ready (tx_status_ready[7:4]),
    .status_data  (tx_status_data[2*GROUP-1:GROUP]),
    .fill         (fill[3]),
    .read_pointer (read_pointer[3]),
    .pop          (pop[3]),
    .read_enable  (read_enable[3]),
    .read_address (read_address[3]),
    .read_data    (read_data[3])
  );

  // ---------------------------------------------------------------
  // Combiners
  // ---------------------------------------------------------------
  logic [INTAKES-1:0]                                 send_valid;
  logic [INTAKES-1:0][BANK_BITS-1:0]                  send_bank;
  logic [INTAKES-1:0][ROW_INDEX-1:0]                  send_row;
  logic [INTAKES-1:0][BANKS-1:0][DELTA_VECTOR-1:0]    send_data;
  logic [INTAKES-1:0]                                 send_grant;

  mib_combiner #(.INDEX(0)) u_combiner0 (
    .clk          (clk),
    .reset        (core_reset),
    .engine_up    (engine_up),
    .scan_en      (scan_en),
    .fill         (fill[0]),
    .read_pointer (read_pointer[0]),
    .pop          (pop[0]),
    .read_enable  (read_enable[0]),
    .read_address (read_address[0]),
    .read_data    (read_data[0]),
    .send_valid   (send_valid[0]),
    .send_bank    (send_bank[0]),
    .send_row     (send_row[0]),
    .send_data    (send_data[0]),
    .send_grant   (send_grant[0])
  );

  mib_combiner #(.INDEX(1)) u_combiner1 (
    .clk          (clk),
    .reset        (core_reset),
    .engine_up    (engine_up),
    .scan_en      (scan_en),
    .fill         (fill[1]),
    .read_pointer (read_pointer[1]),
    .pop          (pop[1]),
    .read_enable  (read_enable[1]),
    .read_address (read_address[1]),
    .read_data    (read_data[1]),
    .send_valid   (send_valid[1]),
    .send_bank    (send_bank[1]),
    .send_row     (send_row[1]),
    .send_data    (send_data[1]),
    .send_grant   (send_grant[1])
  );

  mib_combiner #(.INDEX(2)) u_combiner2 (
    .clk          (clk),
    .reset        (core_reset),
    .engine_up    (engine_up),
    .scan_en      (scan_en),
    .fill         (fill[2]),
    .read_pointer (read_pointer[2]),
    .pop          (pop[2]),
    .read_enable  (read_enable[2]),
    .read_address (read_address[2]),
    .read_data    (read_data[2]),
    .send_valid   (send_valid[2]),
    .send_bank    (send_bank[2]),
    .send_row     (send_row[2]),
    .send_data    (send_data[2]),
    .send_grant   (send_grant[2])
  );

  mib_combiner #(.INDEX(3)) u_combiner3 (
    .clk          (clk),
    .reset        (core_reset),
    .engine_up    (engine_up),
    .scan_en      (scan_en),
    .fill         (fill[3]),
    .read_pointer (read_pointer[3]),
    .pop          (pop[3]),
    .read_enable  (read_enable[3]),
    .read_address (read_address[3]),
    .read_data    (read_data[3]),
    .send_valid   (send_valid[3]),
    .send_bank    (send_bank[3]),
    .send_row     (send_row[3]),
    .send_data    (send_data[3]),
    .send_grant   (send_grant[3])
  );

  // ---------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------
  logic [BANKS-1:0]                   delta_valid;
  logic [BANKS-1:0][ROW_BITS-1:0]     delta_row;
  logic [BANKS-1:0][DELTA_VECTOR-1:0] delta_data;
  logic [BANKS-1:0]                   delta_credit;

  mib_crossbar u_crossbar (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .send_valid   (send_valid),
    .send_bank    (send_bank),
    .send_row     (send_row),
    .send_data    (send_data),
    .send_grant   (send_grant),
    .delta_valid  (delta_valid),
    .delta_row    (delta_row),
    .delta_data   (delta_data),
    .delta_credit (delta_credit),
    .engine_up    (engine_up)
  );

  // ---------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------
  logic                               request_level;
  logic [ADDR_BITS-1:0]               request_address;
  logic                               request_clear;
  logic                               done;
  logic [WORD_BITS-1:0]               response;
  logic [BANKS-1:0]                   req_valid;
  logic                               req_clear;
  logic [ROW_BITS-1:0]                req_row;
  logic [SLOT_BITS-1:0]               req_slot;
  logic [BANKS-1:0]                   rsp_valid;
  logic [BANKS-1:0][WORD_BITS-1:0]    rsp_data;

  mib_regport_mgmt u_regport_mgmt (
    .clk             (mgmt_clk),
    .reset           (mgmt_reset),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_clear       (reg_clear),
    .reg_addr        (reg_addr),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .request_level   (request_level),
    .request_address (request_address),
    .request_clear   (request_clear),
    .done            (done),
    .response        (response)
  );

  mib_regport_core u_regport_core (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .engine_up       (engine_up),
    .request_level   (request_level),
    .request_address (request_address),
    .request_clear   (request_clear),
    .done            (done),
    .response        (response),
    .req_valid       (req_valid),
    .req_clear       (req_clear),
    .req_row         (req_row),
    .req_slot        (req_slot),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data)
  );

  // ---------------------------------------------------------------
  // Counter banks
  // ---------------------------------------------------------------
  mib_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .delta_valid  (delta_valid[0]),
    .delta_row    (delta_row[0]),
    .delta_data   (delta_data[0]),
    .delta_credit (delta_credit[0]),
    .req_valid    (req_valid[0]),
    .req_clear    (req_clear),
    .req_row      (req_row),
    .req_slot     (req_slot),
    .rsp_valid    (rsp_valid[0]),
    .rsp_data     (rsp_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  mib_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .delta_valid  (delta_valid[1]),
    .delta_row    (delta_row[1]),
    .delta_data   (delta_data[1]),
    .delta_credit (delta_credit[1]),
    .req_valid    (req_valid[1]),
    .req_clear    (req_clear),
    .req_row      (req_row),
    .req_slot     (req_slot),
    .rsp_valid    (rsp_valid[1]),
    .rsp_data     (rsp_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  mib_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .delta_valid  (delta_valid[2]),
    .delta_row    (delta_row[2]),
    .delta_data   (delta_data[2]),
    .delta_credit (delta_credit[2]),
    .req_valid    (req_valid[2]),
    .req_clear    (req_clear),
    .req_row      (req_row),
    .req_slot     (req_slot),
    .rsp_valid    (rsp_valid[2]),
    .rsp_data     (rsp_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  mib_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .delta_valid  (delta_valid[3]),
    .delta_row    (delta_row[3]),
    .delta_data   (delta_data[3]),
    .delta_credit (delta_credit[3]),
    .req_valid    (req_valid[3]),
    .req_clear    (req_clear),
    .req_row      (req_row),
    .req_slot     (req_slot),
    .rsp_valid    (rsp_valid[3]),
    .rsp_data     (rsp_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // ---------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------
  // Chains 16 to 19 are stitched after placement
  assign scan_out[TOP_CHAINS-1:BANKS*BANK_CHAINS] = '0;

endmodule
