-f tb/models.f
-f tb/rtl.f
model/hv_model.sv
tb/hv_slicer_tb.sv
