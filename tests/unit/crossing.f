// ----------------------------------------------------------------------------
// crossing_tb.f
// Files of the crossing unit testbench
// ----------------------------------------------------------------------------
sim/ICGx1_ASAP7_75t_R.sv
sim/lka_memory_fault.sv
sim/fakeregfile_128x64.sv
rtl/lka_icg.sv
rtl/lka_sync.sv
rtl/lka_reset_sync.sv
rtl/lka_sram_rf128x64.sv
rtl/lka_reset_side.sv
rtl/lka_reset_link.sv
rtl/lka_async_fifo.sv
rtl/lka_parser.sv
rtl/lka_block_reader.sv
rtl/lka_input.sv
rtl/lka_output.sv
tests/unit/crossing_tb.sv
