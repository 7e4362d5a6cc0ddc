# ----------------------------------------------------------------------------
# lka.toml
# Sign-off configuration of the lka level
# ----------------------------------------------------------------------------

include = "signoff/lka.limits.toml"
design  = "design.json"

# Every time-out of the sign-off command, times four. The gate-level
# full-frame runs (test=sizes,full_frame) are the longest single tool runs,
# against a time-out of 20 minutes each (the command's own message when one
# ends at it). Wall times that Verilator gives in their logs:
#   run 08, this machine, 6 jobs:  final netlist 389 to 458 s,
#                                  synthesized 167 to 196 s
#   run 08, --release on the same build: final 522 to 548 s
#   a clean clone of 7d14027 on a second machine of the same kind:
#                                  final 1,135 to 1,191 s, and the start
#                                  from all ones passed 1,200 s (time-out)
# At four times, 80 minutes, the slowest of these is under a quarter of the
# time-out and a run 4 times slower than here still uses under half. The
# longest run of each check against its time-out is listed in runs/09.
patience = 4

[files]
synth = "build/synth/lka_top.v"
def   = "build/orfs/results/asap7/lka/base/6_final.def"
gds   = "build/orfs/results/asap7/lka/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lka_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/lka_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lka_shift.sdc"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_input.u_parser.block_gray", "u_input.u_reader.release_gray", "u_input.u_reader.busy",
          "u_input.release_toggle",
          "u_input.u_cmd_fifo.commit_gray", "u_input.u_cmd_fifo.read_gray",
          "u_output.u_record_fifo.commit_gray", "u_output.u_record_fifo.read_gray",
          "u_reset_link.u_core_side.request", "u_reset_link.u_core_side.acknowledge",
          "u_reset_link.u_fab_side.request", "u_reset_link.u_fab_side.acknowledge",
          "u_bist.request", "u_bist.request_select", "u_bist.request_addr", "u_bist.request_data",
          "u_bist.acknowledge"]
reason = "Gray pointers of the block FIFO and the two flop FIFOs, the reset handshake and the BIST request and acknowledge, each bit through an lka_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_input.u_cmd_fifo.mem_q", "u_output.u_record_fifo.mem_q"]
reason = "flop FIFO words, read only at addresses that the synchronized Gray commit pointer has passed"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fab_n"]
modes  = ["func", "mbist"]
reason = "asynchronous reset pins, each through its own lka_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fab_n"]
modes  = ["shift"]
reason = "the same reset synchronizers in shift, where test_scan_en is timed and not held, so the pins' paths into the first stages' data inputs count too; test mode bypasses no reset"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { test_scan_en = 0, test_mode = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the test enable of the inferred clock gates are added after synthesis; the RTL ties each chain's tail low"

# ----------------------------------------------------------------------------
# Power window and supply feed points
# ----------------------------------------------------------------------------

[power]

# Power and IR drop at full load: the workload run from its first to its
# last block record, over which the bench measures the block rate. The
# drain and the frames held at the output afterwards are left out.
from_ns = "load_start_ns"
to_ns   = "load_end_ns"

# Five points along each bump's own M9 strap, under its 16 um pad, as
# flow/power_sources.tcl prints them from the bump list of flow/bumps.tcl
sources.VDD = [
    ["M9", 23.5, 18.6],
    ["M9", 23.5, 21.8],
    ["M9", 23.5, 25.0],
    ["M9", 23.5, 28.2],
    ["M9", 23.5, 31.4],
    ["M9", 23.5, 118.6],
    ["M9", 23.5, 121.8],
    ["M9", 23.5, 125.0],
    ["M9", 23.5, 128.2],
    ["M9", 23.5, 131.4],
    ["M9", 73.5, 68.6],
    ["M9", 73.5, 71.8],
    ["M9", 73.5, 75.0],
    ["M9", 73.5, 78.2],
    ["M9", 73.5, 81.4],
    ["M9", 123.5, 18.6],
    ["M9", 123.5, 21.8],
    ["M9", 123.5, 25.0],
    ["M9", 123.5, 28.2],
    ["M9", 123.5, 31.4],
    ["M9", 123.5, 118.6],
    ["M9", 123.5, 121.8],
    ["M9", 123.5, 125.0],
    ["M9", 123.5, 128.2],
    ["M9", 123.5, 131.4],
    ["M9", 173.5, 68.6],
    ["M9", 173.5, 71.8],
    ["M9", 173.5, 75.0],
    ["M9", 173.5, 78.2],
    ["M9", 173.5, 81.4],
]
sources.VSS = [
    ["M9", 26.5, 68.6],
    ["M9", 26.5, 71.8],
    ["M9", 26.5, 75.0],
    ["M9", 26.5, 78.2],
    ["M9", 26.5, 81.4],
    ["M9", 76.5, 18.6],
    ["M9", 76.5, 21.8],
    ["M9", 76.5, 25.0],
    ["M9", 76.5, 28.2],
    ["M9", 76.5, 31.4],
    ["M9", 76.5, 118.6],
    ["M9", 76.5, 121.8],
    ["M9", 76.5, 125.0],
    ["M9", 76.5, 128.2],
    ["M9", 76.5, 131.4],
    ["M9", 126.5, 68.6],
    ["M9", 126.5, 71.8],
    ["M9", 126.5, 75.0],
    ["M9", 126.5, 78.2],
    ["M9", 126.5, 81.4],
    ["M9", 176.5, 118.6],
    ["M9", 176.5, 121.8],
    ["M9", 176.5, 125.0],
    ["M9", 176.5, 128.2],
    ["M9", 176.5, 131.4],
]

# SRAM power for IR analysis: the specified power at one access per core
# cycle (3 mW for 256x64 and 64x28, 5 mW for 256x128, 2 mW for the FIFO),
# times the highest enable rate of the kind's instances in the workload at
# load, as scripts/macro_rates.py measures it. Rates per core cycle: FIFO
# 0.9957 (both ports), above row 0.1089 (highest 256x64; trajectory 0.0711,
# history 0.0050 and 0), window 0.0491 (highest 256x128; sums 0.0075),
# above mode 0.0337. Sign-off adds these to the power that the macros'
# Liberty states.
macro_mw.fakeram_256x64     = 0.327
macro_mw.fakeram7_64x28     = 0.102
macro_mw.fakeram_256x128    = 0.246
macro_mw.fakeregfile_128x64 = 1.992

# ----------------------------------------------------------------------------
# Macros and their simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/lka_memory_fault.sv", "sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/lka_memory_fault.sv", "sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/lka_memory_fault.sv", "sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/lka_memory_fault.sv", "sim/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"
