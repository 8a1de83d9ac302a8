tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/reset_pipe.sv
rtl/slot_mux.sv
rtl/slice_xbar.sv
tests/unit/slice_xbar_tb.sv
