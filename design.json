{
  "top": "feq",
  "files": [
    "rtl/feq_apb.sv",
    "rtl/feq_back.sv",
    "rtl/feq_burst_control.sv",
    "rtl/feq_clock_gate.sv",
    "rtl/feq_cordic.sv",
    "rtl/feq_core_regs.sv",
    "rtl/feq_demap_axis.sv",
    "rtl/feq_demap_lane.sv",
    "rtl/feq_divider.sv",
    "rtl/feq_eq_lane.sv",
    "rtl/feq_front.sv",
    "rtl/feq_input_fifo.sv",
    "rtl/feq_llr_output.sv",
    "rtl/feq_llr_packer.sv",
    "rtl/feq_pilot_constants.sv",
    "rtl/feq_pilot_estimator.sv",
    "rtl/feq_reset_sync.sv",
    "rtl/feq_rot_lane.sv",
    "rtl/feq_sbuf_reader.sv",
    "rtl/feq_sbuf_writer.sv",
    "rtl/feq_sincos_rom.sv",
    "rtl/feq_sram_256x64.sv",
    "rtl/feq_symbol_buffer.sv",
    "rtl/feq_sync.sv",
    "rtl/feq_table_loader.sv",
    "rtl/feq_table_memory.sv",
    "rtl/feq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "feq_tb",
    "files": [
      "tb/feq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=long",
      "+test=short",
      "+test=short_gaps +seed=3",
      "+test=tables",
      "+test=notch",
      "+test=alternate",
      "+test=stalls +seed=7",
      "+test=framing",
      "+test=resets +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/feq_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/feq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
