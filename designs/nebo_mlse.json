{
  "top": "nebo_mlse",
  "files": [
    "build/release_1_4/rtl/mlse_pkg.sv",
    "build/release_1_4/rtl/lib/mlse_clock_gate.sv",
    "build/release_1_4/rtl/lib/mlse_sram_64x64.sv",
    "build/release_1_4/rtl/lib/mlse_sync.sv",
    "build/release_1_4/rtl/lib/mlse_tie_bit.sv",
    "build/release_1_4/rtl/tile/mlse_backward_unit.sv",
    "build/release_1_4/rtl/tile/mlse_branch_metrics.sv",
    "build/release_1_4/rtl/tile/mlse_capture_buffer.sv",
    "build/release_1_4/rtl/tile/mlse_engine.sv",
    "build/release_1_4/rtl/tile/mlse_engine_control.sv",
    "build/release_1_4/rtl/tile/mlse_tile_checks.sv",
    "build/release_1_4/rtl/tile/mlse_forward_unit.sv",
    "build/release_1_4/rtl/tile/mlse_llr_unit.sv",
    "build/release_1_4/rtl/tile/mlse_min_select.sv",
    "build/release_1_4/rtl/tile/mlse_reversal_buffer.sv",
    "build/release_1_4/rtl/tile/mlse_tile.sv",
    "build/release_1_4/rtl/tile/mlse_window_memory.sv",
    "build/release_1_4/rtl/top/mlse_accept_delay.sv",
    "build/release_1_4/rtl/top/mlse_chain_launch.sv",
    "build/release_1_4/rtl/top/mlse_config.sv",
    "build/release_1_4/rtl/top/mlse_frame_counter.sv",
    "build/release_1_4/rtl/top/mlse_input_stage.sv",
    "build/release_1_4/rtl/top/mlse_output_stage.sv",
    "build/release_1_4/rtl/top/mlse_reg_port_bus.sv",
    "build/release_1_4/rtl/top/mlse_reg_port_core.sv",
    "build/release_1_4/rtl/top/mlse_reset_sync.sv",
    "build/release_1_4/rtl/top/mlse_whitening_filter.sv",
    "build/release_1_4/rtl/nebo_mlse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nebo_mlse_tb",
    "files": [
      "tb/mlse_model_pkg.sv",
      "tb/nebo_mlse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_handshake,flag_resets",
      "+test=reg_reset,r20,reg_reset_sweep",
      "+test=registers,flag",
      "+test=enable,r17",
      "+test=filter,flag_lanes",
      "+test=snr",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=warmup,survivor13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64",
    "mlse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nebo_mlse/config.mk",
    "sdc": [
      "constraints/nebo_mlse.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
