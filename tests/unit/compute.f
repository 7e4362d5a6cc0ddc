// ----------------------------------------------------------------------------
// compute.f
// Files of the compute unit testbench
// ----------------------------------------------------------------------------

--timescale 1ns/1ps
rtl/lka_icg.sv
rtl/lka_sram_collar.sv
rtl/lka_sram_256x64.sv
rtl/lka_sram_64x28.sv
rtl/lka_lane.sv
rtl/lka_decide.sv
rtl/lka_intra.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/lka_memory_fault.sv
sim/fakeram_256x64.sv
sim/fakeram7_64x28.sv
tests/unit/compute_tb.sv
