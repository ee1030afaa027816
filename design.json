{
  "top": "txc",
  "files": [
    "rtl/txc_sync.sv",
    "rtl/txc_reset_sync.sv",
    "rtl/txc_clock_gate.sv",
    "rtl/txc_glyph_bank.sv",
    "rtl/txc_line_bank.sv",
    "rtl/txc_axi_regs.sv",
    "rtl/txc_control.sv",
    "rtl/txc_load.sv",
    "rtl/txc_descriptors.sv",
    "rtl/txc_walker.sv",
    "rtl/txc_glyph_cache.sv",
    "rtl/txc_aligner.sv",
    "rtl/txc_resampler.sv",
    "rtl/txc_line_store.sv",
    "rtl/txc_dilate.sv",
    "rtl/txc_keyer.sv",
    "rtl/txc_output_fifo.sv",
    "rtl/txc_pixel_out.sv",
    "rtl/txc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.121, "target_ns": 12.121},
    {"port": "clk_axi",  "period_ns": 24.242, "target_ns": 24.242},
    {"port": "clk_pix",  "period_ns": 13.468, "target_ns": 13.468}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_axi_n", "active": "low", "sync": false},
    {"port": "rst_pix_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "txc_tb",
    "files": ["tb/txc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=narrow",
      "+test=roll",
      "+test=strobes",
      "+test=long_lines",
      "+test=resets",
      "+test=loads",
      "+test=axi",
      "+test=styles",
      "+test=fifo_empty",
      "+test=next_glyph"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/txc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/txc_func.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
