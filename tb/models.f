tb/cells/ICGx1_ASAP7_75t_L.sv
tb/macros/fakeram7_64x256.sv
tb/macros/fakeregfile_128x64.sv
