{
  "top": "mib_bank",
  "files": [
    "rtl/mib_pkg.sv",
    "rtl/mib_secded_pkg.sv",
    "rtl/mib_clock_gate.sv",
    "rtl/mib_row_ram.sv",
    "rtl/mib_secded_encode.sv",
    "rtl/mib_secded_decode.sv",
    "rtl/mib_bank_slot.sv",
    "rtl/mib_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mib_engine_tb",
    "files": [
      "rtl/mib_sync.sv",
      "rtl/mib_reset_sync.sv",
      "rtl/mib_fifo_ram.sv",
      "rtl/mib_intake.sv",
      "rtl/mib_combiner_slot.sv",
      "rtl/mib_combiner_delta.sv",
      "rtl/mib_combiner.sv",
      "rtl/mib_crossbar_output.sv",
      "rtl/mib_crossbar.sv",
      "rtl/mib_regport_mgmt.sv",
      "rtl/mib_regport_core.sv",
      "rtl/mib_engine.sv",
      "tb/mib_tb_pkg.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/mib_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=inphase",
      "+test=spaced6",
      "+test=idle",
      "+test=lengths",
      "+test=ecc_single",
      "+test=ecc_double",
      "+test=ecc_forward",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=wide"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/spec.rst",
  "model": "model/mib_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mib_bank.mk",
    "sdc": [
      "constraints/mib_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
