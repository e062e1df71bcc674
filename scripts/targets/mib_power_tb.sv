// ======================================================================
// mib_power_tb.sv               Testbench wrapper for activity dumps
// ======================================================================
module mib_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Level whose activity is dumped: 0 for u_bank0, 1 for the whole engine
  parameter int DUMP_ENGINE = 0;

  mib_engine_tb bench ();

  // ---------------------------------------------------------------
  // Dump window
  // ---------------------------------------------------------------
  string  vcd_file;
  longint dump_start_ns;
  longint dump_end_ns;

  initial begin
    if (!$value$plusargs("dump_start_ns=%d", dump_start_ns))
      dump_start_ns = -1;
    if (!$value$plusargs("dump_end_ns=%d", dump_end_ns))
      dump_end_ns = -1;
    if ($value$plusargs("vcd=%s", vcd_file) && dump_start_ns >= 0) begin
      #(dump_start_ns * 1ns);
      $dumpfile(vcd_file);
      if (DUMP_ENGINE != 0)
        $dumpvars(0, bench.dut);
      else
        $dumpvars(0, bench.dut.u_bank0);
      $display("dump from %0d ns", dump_start_ns);
    end
  end

  initial begin
    if (dump_end_ns >= 0) begin
      #(dump_end_ns * 1ns);
      $display("dump to %0d ns", dump_end_ns);
      $finish;
    end
  end

  // ---------------------------------------------------------------
  // Read latency at the bank ports
  // ---------------------------------------------------------------
  // A bank samples req_valid one cycle after the top's request register
  // is loaded, so one cycle is added to the count between the bank's
  // request and response.
  logic [3:0] bank_request;
  logic [3:0] bank_response;
  longint     core_edge;
  longint     request_edge [0:3];
  bit         pending      [0:3];
  int         latency_min  [0:3];
  int         latency_max  [0:3];
  int         reads        [0:3];
  int         stray        [0:3];
  int         latency;

  assign bank_request  = {bench.dut.u_bank3.req_valid, bench.dut.u_bank2.req_valid,
                          bench.dut.u_bank1.req_valid, bench.dut.u_bank0.req_valid};
  assign bank_response = {bench.dut.u_bank3.rsp_valid, bench.dut.u_bank2.rsp_valid,
                          bench.dut.u_bank1.rsp_valid, bench.dut.u_bank0.rsp_valid};

  initial begin
    core_edge = 0;
    for (int bank = 0; bank < 4; bank++) begin
      pending[bank]     = 1'b0;
      latency_min[bank] = 1 << 30;
      latency_max[bank] = 0;
      reads[bank]       = 0;
      stray[bank]       = 0;
    end
  end

  always @(posedge bench.clk) begin
    core_edge <= core_edge + 1;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_response[bank] === 1'b1) begin
        if (pending[bank]) begin
          latency = int'(core_edge - request_edge[bank]) + 1;
          latency_min[bank] = (latency < latency_min[bank]) ? latency : latency_min[bank];
          latency_max[bank] = (latency > latency_max[bank]) ? latency : latency_max[bank];
          reads[bank] = reads[bank] + 1;
          pending[bank] = 1'b0;
        end else
          stray[bank] = stray[bank] + 1;
      end
      if (bank_request[bank] === 1'b1) begin
        request_edge[bank] = core_edge;
        pending[bank]      = 1'b1;
      end
    end
  end

  final begin
    for (int bank = 0; bank < 4; bank++)
      $display("FIGURE read_latency bank %0d reads %0d min %0d max %0d stray %0d",
               bank, reads[bank], reads[bank] ? latency_min[bank] : 0, latency_max[bank], stray[bank]);
  end

endmodule
