// ----------------------------------------------------------------------------
// macro_access.f
// Testbench, models and access counters of the SRAM rates
// ----------------------------------------------------------------------------

--timescale 1ns/1ps
-f tb/bench.f
tests/power/macro_access.sv
