{
  "top": "ldpc_slice",
  "files": [
    "rtl/common/ldpc_pkg.sv",
    "rtl/common/ldpc_sync.sv",
    "rtl/common/ldpc_clock_gate.sv",
    "rtl/common/ldpc_ram.sv",
    "rtl/common/ldpc_march.sv",
    "rtl/window/ldpc_forward_shifter.sv",
    "rtl/window/ldpc_inverse_shifter.sv",
    "rtl/window/ldpc_lane.sv",
    "rtl/window/ldpc_state_bank.sv",
    "rtl/window/ldpc_check_states.sv",
    "rtl/window/ldpc_threshold.sv",
    "rtl/window/ldpc_window_control.sv",
    "rtl/window/ldpc_window.sv",
    "rtl/slice/ldpc_grid.sv",
    "rtl/slice/ldpc_framer.sv",
    "rtl/slice/ldpc_deskew.sv",
    "rtl/slice/ldpc_distributor.sv",
    "rtl/slice/ldpc_skew_monitor.sv",
    "rtl/slice/ldpc_gather.sv",
    "rtl/slice/ldpc_registers.sv",
    "rtl/slice/ldpc_bist_control.sv",
    "rtl/slice/ldpc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_reg",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_slice_tb",
    "files": [
      "tb/ldpc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=rates +case=rates,back_to_back",
      "+test=frame_end +case=frame_end,short_pause",
      "+test=skew +case=skew,skew_gap",
      "+test=lane_stop +case=lane_stop,stop_even,stop_odd,stop_restart,stop_timeout,restart_at_once",
      "+test=core_reset",
      "+test=reg_reset +case=reg_reset,frame_length,frame_length_start,frame_length_skew,frame_length_reset",
      "+test=registers",
      "+test=bist",
      "+test=freeze +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reduced_rate +case=reduced_rate,reduced_pair",
      "+test=bist_fault +fault_macro=u_window_yi,u_flag +fault_bit=37 +fault_expect=23"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "ldpc_window"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldpc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
