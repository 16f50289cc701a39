rtl/common/ldpc_pkg.sv
rtl/common/ldpc_sync.sv
rtl/common/ldpc_clock_gate.sv
rtl/common/ldpc_ram.sv
rtl/common/ldpc_march.sv
rtl/window/ldpc_forward_shifter.sv
rtl/window/ldpc_inverse_shifter.sv
rtl/window/ldpc_lane.sv
rtl/window/ldpc_state_bank.sv
rtl/window/ldpc_check_states.sv
rtl/window/ldpc_threshold.sv
rtl/window/ldpc_window_control.sv
rtl/window/ldpc_window.sv
rtl/slice/ldpc_grid.sv
rtl/slice/ldpc_framer.sv
rtl/slice/ldpc_deskew.sv
rtl/slice/ldpc_distributor.sv
rtl/slice/ldpc_skew_monitor.sv
rtl/slice/ldpc_gather.sv
rtl/slice/ldpc_registers.sv
rtl/slice/ldpc_bist_control.sv
rtl/slice/ldpc_slice.sv
models/macros/fakeregfile_64x64.sv
models/macros/fakeregfile_128x64.sv
models/cells/ICGx1_ASAP7_75t_R.v
tb/ldpc_slice_tb.sv
