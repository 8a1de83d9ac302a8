rtl/clock_gate.sv
rtl/reset_pipe.sv
rtl/profile_ram.sv
rtl/sideband_ram.sv
rtl/hv_capture.sv
rtl/profile_table.sv
rtl/slot_mux.sv
rtl/slice_xbar.sv
rtl/sideband_bank.sv
rtl/sideband_buffer.sv
rtl/drain_tag.sv
rtl/slot_merge.sv
rtl/event_counters.sv
rtl/cfg_engine.sv
rtl/cfg_axi.sv
rtl/hv_slicer.sv
