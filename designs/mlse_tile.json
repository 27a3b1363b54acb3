{
  "top": "mlse_tile",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/lib/mlse_clock_gate.sv",
    "rtl/lib/mlse_sram_64x64.sv",
    "rtl/lib/mlse_sync.sv",
    "rtl/tile/mlse_backward_unit.sv",
    "rtl/tile/mlse_branch_metrics.sv",
    "rtl/tile/mlse_capture_buffer.sv",
    "rtl/tile/mlse_engine.sv",
    "rtl/tile/mlse_engine_control.sv",
    "rtl/tile/mlse_tile_checks.sv",
    "rtl/tile/mlse_forward_unit.sv",
    "rtl/tile/mlse_llr_unit.sv",
    "rtl/tile/mlse_min_select.sv",
    "rtl/tile/mlse_reversal_buffer.sv",
    "rtl/tile/mlse_tile.sv",
    "rtl/tile/mlse_window_memory.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    }
  ],
  "reset": {
    "port": "reset_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "nebo_mlse_tb",
    "files": [
      "build/release_1_4/rtl/lib/mlse_tie_bit.sv",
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
      "build/release_1_4/rtl/nebo_mlse.sv",
      "tb/mlse_model_pkg.sv",
      "tb/nebo_mlse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_handshake,flag_resets",
      "+test=reg_reset,r20",
      "+test=registers,flag",
      "+test=enable,r17",
      "+test=filter,flag_lanes",
      "+test=snr",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=warmup,survivor13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlse_tile/config.mk",
    "sdc": [
      "constraints/mlse_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
