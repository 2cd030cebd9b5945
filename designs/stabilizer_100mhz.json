{
  "top": "stabilizer",
  "files": [
    "rtl/stabilizer_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/input_buffer.sv",
    "rtl/output_buffer.sv",
    "rtl/prefix_carry.sv",
    "rtl/prefix_adder.sv",
    "rtl/prefix_compare.sv",
    "rtl/abs_difference.sv",
    "rtl/sum_of_four.sv",
    "rtl/gain_product.sv",
    "rtl/blend.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/sad_engine.sv",
    "rtl/sad_array.sv",
    "rtl/entry_pick.sv",
    "rtl/min_select.sv",
    "rtl/vector_line.sv",
    "rtl/search_window.sv",
    "rtl/window_loader.sv",
    "rtl/block_register.sv",
    "rtl/sequencer.sv",
    "rtl/stabilizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stabilizer_tb",
    "files": [
      "tb/stabilizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=regs",
      "+test=bias_switch",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2",
      "+test=slow_master",
      "+test=left_shift",
      "+test=bias_left"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stabilizer_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_100mhz.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
