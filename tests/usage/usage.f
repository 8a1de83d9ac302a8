-f tb/bench.f
tests/usage/usage_tb.sv
