// ----------------------------------------------------------------------------
// lka_top_models.f
// Simulation models of the SRAM macros and kit cells that lka_top
// instantiates, for the benches at its ports
// ----------------------------------------------------------------------------

sim/lka_memory_fault.sv
sim/fakeram_256x64.sv
sim/fakeram_256x128.sv
sim/fakeram7_64x28.sv
sim/fakeregfile_128x64.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/TIEHIx1_ASAP7_75t_R.sv
sim/TIELOx1_ASAP7_75t_R.sv
sim/AND2x2_ASAP7_75t_R.sv
