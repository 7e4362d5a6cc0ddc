// ----------------------------------------------------------------------------
// bench.f
// Sources of the top-level testbench and its models
// ----------------------------------------------------------------------------

sim/lka_memory_fault.sv
sim/fakeram_256x64.sv
sim/fakeram_256x128.sv
sim/fakeram7_64x28.sv
sim/fakeregfile_128x64.sv
sim/AND2x2_ASAP7_75t_R.sv
sim/ICGx1_ASAP7_75t_R.sv
model/lka_model_pkg.sv
tb/lka_tb_pkg.sv
tb/lka_tb.sv
