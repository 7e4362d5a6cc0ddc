--timescale 1ns/1ps
rtl/lka_fitter_mac.sv
rtl/lka_fitter_divider.sv
tests/unit/fitter_arith_tb.sv
