tb/cells/ICGx1_ASAP7_75t_L.sv
tb/macros/fakeregfile_128x64.sv
rtl/clock_gate.sv
rtl/sideband_ram.sv
rtl/sideband_bank.sv
tests/unit/sideband_bank_tb.sv
