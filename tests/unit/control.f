--timescale 1ns/1ps
rtl/lka_icg.sv
rtl/lka_control.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/TIEHIx1_ASAP7_75t_R.sv
sim/TIELOx1_ASAP7_75t_R.sv
tests/unit/control_tb.sv
