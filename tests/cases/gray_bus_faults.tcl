# ============================================================================
# gray_bus_faults.tcl : one late Gray bit and one slow Gray pointer
# ============================================================================

proc launch_of {stage} {
    set data [get_pins -of_objects [get_cells $stage] -filter "name == D"]
    get_cells -of_objects [get_fanin -to $data -startpoints_only -flat]
}

# the write-pointer flop of bit 2 in u_lane1 six times slower, so that bit
# arrives well after the others
set_timing_derate -late -cell_delay 6.0 [launch_of {u_lane1/u_elastic_buffer.u_write_pointer_sync.stage1\[2\]*}]

# every read-pointer flop of u_lane3 thirty times slower: over 6 ns
set_timing_derate -late -cell_delay 30.0 [launch_of {u_lane3/u_elastic_buffer.u_read_pointer_sync.stage1*}]
