// ----------------------------------------------------------------------------
// macro_access.f
// Testbench, models and access counters of the SRAM rates
// ----------------------------------------------------------------------------

--timescale 1ns/1ps
-f tb/bench.f
sim/TIEHIx1_ASAP7_75t_R.sv
sim/TIELOx1_ASAP7_75t_R.sv
tests/power/macro_access.sv
