// ----------------------------------------------------------------------------
// idle.f
// Models, monitor and testbench of the idle simulation
// ----------------------------------------------------------------------------

--timescale 1ns/1ps
-f sim/lka_top_models.f
tests/idle/sram_watch.sv
tests/idle/idle_tb.sv
