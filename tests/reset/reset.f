// ----------------------------------------------------------------------------
// reset.f
// Models and testbench of the reset simulation
// ----------------------------------------------------------------------------

--timescale 1ns/1ps
-f sim/lka_top_models.f
tests/reset/reset_tb.sv
