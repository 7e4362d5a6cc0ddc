# ----------------------------------------------------------------------------
# lka_crossings.sdc
# Clock-domain crossings and asynchronous reset pins
# ----------------------------------------------------------------------------

# clk_core and clk_fab are asynchronous. Each crossing below is bounded by one
# functional clk_core period, measured without clock latency, in every mode,
# so that Gray-coded bits arrive within one period of each other.
set crossing_bound 1000

# First stages of lka_sync and lka_reset_sync (register stage1), and the
# words of the flop FIFOs (register mem_q of lka_async_fifo)
set sync_first_stages [get_cells -hierarchical -regexp {(.*\.)?stage1(\\?\[[0-9]+\\?\])?(\$.*)?}]
set fifo_words        [get_cells -hierarchical -regexp {(.*\.)?mem_q(\\?\[[0-9]+\\?\])*(\$.*)?}]

proc cells_on_clock {cells clock} {
    set clocked [dict create]
    foreach cell [all_registers -clock $clock -cells] {
        dict set clocked [get_full_name $cell] 1
    }
    set found {}
    foreach cell $cells {
        if {[dict exists $clocked [get_full_name $cell]]} { lappend found $cell }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# A crossing enters a first stage at its data pin. The scan pins belong to
# the stage's own domain: the chain's previous flop drives its scan input,
# and the shift mode times the scan enable at the shift budget.
proc data_pins {cells} {
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[regexp {/D$} [get_full_name $pin]]} { lappend found $pin }
        }
    }
    return $found
}

set core_first_data [data_pins [cells_on_clock $sync_first_stages clk_core]]
set fab_first_data  [data_pins [cells_on_clock $sync_first_stages clk_fab]]

# Gray pointers, handshakes and BIST requests from the fabric side, into
# first stages clocked by clk_core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to $core_first_data

# Gray pointers, handshakes and BIST acknowledges from the core side, into
# first stages clocked by clk_fab
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $fab_first_data

# A first stage may go metastable, so no hold check applies on its input
set_false_path -hold -from [get_clocks clk_fab] -to $core_first_data

# A first stage may go metastable, so no hold check applies on its input
set_false_path -hold -from [get_clocks clk_core] -to $fab_first_data

# ----------------------------------------------------------------------------
# Flop FIFO words
# ----------------------------------------------------------------------------

set fab_words  [cells_on_clock $fifo_words clk_fab]
set core_words [cells_on_clock $fifo_words clk_core]

# Command words, read by the core only after their Gray commit pointer has
# passed a synchronizer, so they have been stable for two core cycles
set_max_delay $crossing_bound -ignore_clock_latency -from $fab_words -to [get_clocks clk_core]

# Record words, read by the fabric side only after their Gray commit pointer
# has passed a synchronizer, so they have been stable for two fabric cycles
set_max_delay $crossing_bound -ignore_clock_latency -from $core_words -to [get_clocks clk_fab]

# The reader samples a command word long after it settled, so no hold check
set_false_path -hold -from $fab_words -to [get_clocks clk_core]

# The reader samples a record word long after it settled, so no hold check
set_false_path -hold -from $core_words -to [get_clocks clk_fab]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

set reset_pins [get_ports {rst_core_n rst_fab_n}]

# rst_core_n and rst_fab_n are asynchronous and each feeds only the first
# stage of its own reset synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins

# The reset synchronizer's first stage may go metastable, so no hold check
set_false_path -hold -from $reset_pins
