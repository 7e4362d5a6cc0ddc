--timescale 1ns/1ps
rtl/lka_sync.sv
rtl/lka_sram_collar.sv
rtl/lka_sram_256x64.sv
rtl/lka_sram_256x128.sv
rtl/lka_sram_64x28.sv
rtl/lka_sram_rf128x64.sv
rtl/lka_bist.sv
sim/lka_memory_fault.sv
sim/fakeram_256x64.sv
sim/fakeram_256x128.sv
sim/fakeram7_64x28.sv
sim/fakeregfile_128x64.sv
tests/unit/bist_tb.sv
