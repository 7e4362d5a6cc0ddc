// ----------------------------------------------------------------------------
// reset.f
// Models and testbench of the reset simulation
// ----------------------------------------------------------------------------

--timescale 1ns/1ps
sim/lka_memory_fault.sv
sim/fakeram_256x64.sv
sim/fakeram_256x128.sv
sim/fakeram7_64x28.sv
sim/fakeregfile_128x64.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/TIEHIx1_ASAP7_75t_R.sv
sim/TIELOx1_ASAP7_75t_R.sv
sim/AND2x2_ASAP7_75t_R.sv
tests/reset/reset_tb.sv
