# ----------------------------------------------------------------------------
# lka_streams.sdc
# Functional budgets of the two AXI4-Stream ports
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set fab_edge [at_mean_arrival clk_fab]

# ----------------------------------------------------------------------------
# Input stream, west edge (fabric stop abuts)
# ----------------------------------------------------------------------------

set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$fab_edge -max 500 $stream_in
set_input_delay  {*}$fab_edge -min 0   $stream_in
set_output_delay {*}$fab_edge -max 500 [get_ports s_axis_tready]
set_output_delay {*}$fab_edge -min 0   [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# Output stream, north edge (rate control across a channel)
# ----------------------------------------------------------------------------

set stream_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$fab_edge -max 625 $stream_out
set_output_delay {*}$fab_edge -min 0   $stream_out
set_input_delay  {*}$fab_edge -max 625 [get_ports m_axis_tready]
set_input_delay  {*}$fab_edge -min 0   [get_ports m_axis_tready]
