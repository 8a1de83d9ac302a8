tb/cells/ICGx1_ASAP7_75t_L.sv
tb/macros/fakeram7_64x256.sv
rtl/clock_gate.sv
rtl/profile_ram.sv
rtl/profile_table.sv
tests/unit/profile_table_tb.sv
