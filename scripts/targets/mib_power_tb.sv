// ======================================================================
// mib_power_tb.sv               Activity dump and read latency probe
// ======================================================================
module mib_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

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
`ifdef MIB_POWER_ENGINE
      $dumpvars(0, mib_engine_tb.dut);
`else
      $dumpvars(0, mib_engine_tb.dut.u_bank0);
`endif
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
  // The bank samples req_valid one cycle after the top's request register
  // is loaded, so one cycle is added to the count between the bank's
  // request and response. A netlist starts from random register values,
  // so responses count only after the bank has seen rst_n low and then
  // high for two edges, when its own reset register has let go.
  logic [3:0] bank_request;
  logic [3:0] bank_response;
  logic [3:0] bank_reset_n;
  int         edges_out_of_reset [0:3];
  longint     core_edge;
  longint     request_edge [0:3];
  bit         pending      [0:3];
  int         latency_min  [0:3];
  int         latency_max  [0:3];
  int         reads        [0:3];
  int         stray        [0:3];
  int         latency;

  assign bank_request  = {mib_engine_tb.dut.u_bank3.req_valid, mib_engine_tb.dut.u_bank2.req_valid,
                          mib_engine_tb.dut.u_bank1.req_valid, mib_engine_tb.dut.u_bank0.req_valid};
  assign bank_response = {mib_engine_tb.dut.u_bank3.rsp_valid, mib_engine_tb.dut.u_bank2.rsp_valid,
                          mib_engine_tb.dut.u_bank1.rsp_valid, mib_engine_tb.dut.u_bank0.rsp_valid};
  assign bank_reset_n  = {mib_engine_tb.dut.u_bank3.rst_n, mib_engine_tb.dut.u_bank2.rst_n,
                          mib_engine_tb.dut.u_bank1.rst_n, mib_engine_tb.dut.u_bank0.rst_n};

  initial begin
    core_edge = 0;
    for (int bank = 0; bank < 4; bank++) begin
      pending[bank]     = 1'b0;
      latency_min[bank] = 1 << 30;
      latency_max[bank] = 0;
      reads[bank]       = 0;
      stray[bank]       = 0;
      edges_out_of_reset[bank] = -1;
    end
  end

  always @(posedge mib_engine_tb.clk) begin
    core_edge <= core_edge + 1;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_reset_n[bank] !== 1'b1) begin
        edges_out_of_reset[bank] = 0;
        pending[bank]            = 1'b0;
        continue;
      end
      if (edges_out_of_reset[bank] < 2) begin
        if (edges_out_of_reset[bank] >= 0)
          edges_out_of_reset[bank] = edges_out_of_reset[bank] + 1;
        continue;
      end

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

// Bound into the bench, so that the bench stays the top module as in its
// own runs.
bind mib_engine_tb mib_power_tb power_probe ();
