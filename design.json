{
  "top": "atic",
  "files": [
    "rtl/atic_reset_sync.v",
    "rtl/atic_clock_gate.v",
    "rtl/atic_sram_256x64.v",
    "rtl/atic_sram_256x32.v",
    "rtl/atic_sram_256x128.v",
    "rtl/atic_tap_slice.v",
    "rtl/atic_correlator_array.v",
    "rtl/atic_aligner.v",
    "rtl/atic_capture.v",
    "rtl/atic_tap_update.v",
    "rtl/atic_replay.v",
    "rtl/atic_tap_table.v",
    "rtl/atic_axi_slave.v",
    "rtl/atic_registers.v",
    "rtl/atic_sequencer.v",
    "rtl/atic.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "atic_tb",
    "files": ["tb/atic_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=basic", "+test=detector", "+test=axi_phase",
                 "+test=resets", "+test=axi_reset_cut", "+test=clear_and_lookup_rule",
                 "+test=refusals", "+test=arithmetic", "+test=commit_race"]
  },
  "spec": "doc/plan.rst",
  "model": "model/atic_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/atic_flow.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
