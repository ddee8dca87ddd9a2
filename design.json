{
  "top": "chitina_dcs",
  "files": [
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_carry_save.sv",
    "rtl/fft_memory_butterfly.sv",
    "rtl/fft_product_sum.sv",
    "rtl/fft_rotate_w8.sv",
    "rtl/fft_twiddle_multiplier.sv",
    "rtl/fft_unit.sv",
    "rtl/fit_adder.sv",
    "rtl/fit_carry_save.sv",
    "rtl/fit_divider.sv",
    "rtl/fit_mac.sv",
    "rtl/fit_register.sv",
    "rtl/fit_sum_register.sv",
    "rtl/fit_unit.sv",
    "rtl/host_axi.sv",
    "rtl/host_core.sv",
    "rtl/host_unit.sv",
    "rtl/line_unit.sv",
    "rtl/rotacc_cordic_stage.sv",
    "rtl/rotacc_gain.sv",
    "rtl/rotacc_unit.sv",
    "rtl/window_unit.sv",
    "rtl/chitina_dcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "axi_clk",
      "period_ns": 24.0,
      "target_ns": 24.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chitina_dcs_tb",
    "files": [
      "tb/axi_lite_master.sv",
      "tb/chitina_dcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=impulse_tone",
      "+test=host_traffic",
      "+test=clear_hold",
      "+test=seed_burst",
      "+test=dark_wrap",
      "+test=singular",
      "+test=resets",
      "+test=breaks",
      "+test=scale_dc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/chitina_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}