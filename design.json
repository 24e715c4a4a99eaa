{
  "top": "dwina_mud",
  "files": [
    "rtl/mud_sync.sv",
    "rtl/mud_reset_sync.sv",
    "rtl/mud_clock_gate.sv",
    "rtl/mud_sram_256x32.sv",
    "rtl/mud_buffer.sv",
    "rtl/mud_fht.sv",
    "rtl/mud_scrambler.sv",
    "rtl/mud_classifier.sv",
    "rtl/mud_lane.sv",
    "rtl/mud_window.sv",
    "rtl/mud_despread.sv",
    "rtl/mud_regen.sv",
    "rtl/mud_combine.sv",
    "rtl/mud_symbol_out.sv",
    "rtl/mud_sample_in.sv",
    "rtl/mud_tap_in.sv",
    "rtl/mud_cdc.sv",
    "rtl/mud_regs.sv",
    "rtl/mud_sequencer.sv",
    "rtl/dwina_mud.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.0208, "target_ns": 13.0208},
    {"port": "pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "dwina_mud_tb",
    "files": ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv", "tb/dwina_mud_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modulation",
      "+test=override",
      "+test=last_symbol",
      "+test=edges",
      "+test=taps",
      "+test=framing",
      "+test=backpressure +seed=3",
      "+test=fast_input",
      "+test=resets +seed=5",
      "+test=power_up +seed=7",
      "+test=reset_transfer +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dwina_mud_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["flow/sdc/func.sdc", "flow/sdc/shift.sdc"]},
  "goal": {"figure": "bench_block_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
