{
  "top": "hqs",
  "files": [
    "build/eco2/src/rtl/hqs_pkg.sv",
    "build/eco2/src/rtl/hqs_clock_gate.sv",
    "build/eco2/src/rtl/hqs_sync.sv",
    "build/eco2/src/rtl/hqs_reset_sync.sv",
    "build/eco2/src/rtl/hqs_sram_256x64.sv",
    "build/eco2/src/rtl/hqs_sram_256x34.sv",
    "build/eco2/src/rtl/hqs_rf_64x64.sv",
    "build/eco2/src/rtl/hqs_mbist_collar.sv",
    "build/eco2/src/rtl/hqs_mbist.sv",
    "build/eco2/src/rtl/hqs_axi_front.sv",
    "build/eco2/src/rtl/hqs_apb_regs.sv",
    "build/eco2/src/rtl/hqs_packet_store.sv",
    "build/eco2/src/rtl/hqs_queue_state.sv",
    "build/eco2/src/rtl/hqs_arbiter.sv",
    "build/eco2/src/rtl/hqs_dispatch.sv",
    "build/eco2/src/rtl/hqs_tracker.sv",
    "build/eco2/src/rtl/hqs_descriptors.sv",
    "build/eco2/src/rtl/hqs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hqs_tb",
    "files": [
      "build/eco2/src/tb/hqs_fault_pkg.sv",
      "build/eco2/src/tb/hqs_tb_pkg.sv",
      "build/eco2/src/tb/hqs_axi_master.sv",
      "build/eco2/src/tb/hqs_apb_master.sv",
      "build/eco2/src/tb/hqs_dispatcher.sv",
      "build/eco2/src/tb/hqs_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases/",
      "+test=split +cases=build/eco2/src/tests/cases/",
      "+test=stalls +cases=build/eco2/src/tests/cases/",
      "+test=bist +cases=build/eco2/src/tests/cases/",
      "+test=credits +cases=build/eco2/src/tests/cases/",
      "+test=errors +cases=build/eco2/src/tests/cases/",
      "+test=resets +cases=build/eco2/src/tests/cases/",
      "+test=latency +cases=build/eco2/src/tests/cases/",
      "+test=apb +cases=build/eco2/src/tests/cases/",
      "+test=arbiter +cases=build/eco2/src/tests/cases/",
      "+test=random +seed=1 +cases=build/eco2/src/tests/cases/",
      "+test=random +seed=2 +cases=build/eco2/src/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/hqs_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hqs_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
