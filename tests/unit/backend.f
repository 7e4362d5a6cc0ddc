--timescale 1ns/1ps
sim/ICGx1_ASAP7_75t_R.sv
sim/lka_memory_fault.sv
sim/fakeram_256x64.sv
sim/fakeram_256x128.sv
rtl/lka_icg.sv
rtl/lka_sram_collar.sv
rtl/lka_sram_256x64.sv
rtl/lka_sram_256x128.sv
rtl/lka_fitter_mac.sv
rtl/lka_fitter_divider.sv
rtl/lka_fitter.sv
rtl/lka_predictor.sv
tests/unit/backend_tb.sv
