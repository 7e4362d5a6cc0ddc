// ----------------------------------------------------------------------------
// registers.f
// Models and bench of the register reads at the ports of lka_top; the RTL
// comes from the design description
// ----------------------------------------------------------------------------

--timescale 1ns/1ps
-f sim/lka_top_models.f
tests/ports/registers_tb.sv
