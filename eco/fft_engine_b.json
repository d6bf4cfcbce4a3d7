{
  "top": "fft_engine",
  "files": [
    "rtl/fft_pkg.sv",
    "rtl/m31_add.sv",
    "rtl/m31_sub.sv",
    "rtl/cm31_multiplier.sv",
    "rtl/sram_256x64.sv",
    "rtl/butterfly_address.sv",
    "rtl/radix4_kernel.sv",
    "rtl/point_memory.sv",
    "rtl/twiddle_table.sv",
    "rtl/table_generator.sv",
    "rtl/fft_lane.sv",
    "rtl/split_pair_store.sv",
    "rtl/split_twiddle_table.sv",
    "rtl/split_table_generator.sv",
    "rtl/split_output_packer.sv",
    "rtl/fft_split.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/register_port.sv",
    "build/eco/rtl/register_file.sv",
    "build/eco/rtl/input_port.sv",
    "rtl/output_port.sv",
    "rtl/crossbar.sv",
    "rtl/sequencer.sv",
    "rtl/partition_reset.sv",
    "build/eco/rtl/fft_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "fft_engine_tb",
    "files": [
      "build/eco/tb/fft_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=tlast +seed=3",
      "+test=registers +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_reg +seed=6",
      "+test=reset_length +seed=7",
      "+test=head +seed=8",
      "+test=constant +seed=9",
      "+test=backpressure +seed=10",
      "+test=reset_length +seed=11",
      "+test=head_window +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fft_model.py",
  "macros": [
    "fakeram_256x64",
    "fft_lane",
    "fft_split"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fft_engine/config.mk",
    "sdc": [
      "constraints/fft_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_column_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
