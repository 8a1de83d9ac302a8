tb/cells/ICGx1_ASAP7_75t_L.sv
tb/macros/fakeram7_64x256.sv
rtl/clock_gate.sv
rtl/reset_pipe.sv
rtl/profile_ram.sv
rtl/profile_table.sv
rtl/event_counters.sv
rtl/cfg_engine.sv
rtl/cfg_axi.sv
tests/unit/cfg_engine_tb.sv
