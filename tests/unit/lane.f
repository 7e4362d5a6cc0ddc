// ----------------------------------------------------------------------------
// lane.f
// Files of the lane unit testbench
// ----------------------------------------------------------------------------

--timescale 1ns/1ps
sim/ICGx1_ASAP7_75t_R.sv
rtl/lka_icg.sv
rtl/lka_lane.sv
tests/unit/lane_tb.sv
