{
  "top": "atic",
  "files": [
    "build/handshake/src/rtl/atic_reset_sync.v",
    "build/handshake/src/rtl/atic_clock_gate.v",
    "build/handshake/src/rtl/atic_sram_256x64.v",
    "build/handshake/src/rtl/atic_sram_256x32.v",
    "build/handshake/src/rtl/atic_sram_256x128.v",
    "build/handshake/src/rtl/atic_tap_slice.v",
    "build/handshake/src/rtl/atic_correlator_array.v",
    "build/handshake/src/rtl/atic_aligner.v",
    "build/handshake/src/rtl/atic_capture.v",
    "build/handshake/src/rtl/atic_tap_update.v",
    "build/handshake/src/rtl/atic_replay.v",
    "build/handshake/src/rtl/atic_tap_table.v",
    "build/handshake/src/rtl/atic_axi_slave.v",
    "build/handshake/src/rtl/atic_registers.v",
    "build/handshake/src/rtl/atic_sequencer.v",
    "build/handshake/src/rtl/atic.v"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atic_tb",
    "files": [
      "build/handshake/src/tb/atic_tb.sv"
    ],
    "inc": [
      "build/handshake/src/tb"
    ],
    "data": [
      "build/handshake/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=detector",
      "+test=axi_phase",
      "+test=resets",
      "+test=axi_reset_cut",
      "+test=clear_and_lookup_rule",
      "+test=refusals",
      "+test=arithmetic",
      "+test=commit_race",
      "+test=parity",
      "+test=parity_races"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/handshake/src/model/atic_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/atic_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
