# ============================================================================
# lp_equivalence_conditions.sed : one fault for each kind of condition
# ============================================================================
# Applied to the revision's register_port, record_output, labeler and
# label_allocator; each line matches in one file alone.

# register_port: the request fields are taken only for writes
s/^\(    assign request_open = (load_request && cfg_req\)) || in_reset;$/\1 \&\& cfg_write) || in_reset;/

# record_output: an idle beat carries the arriving word instead of zero
s/^\(            m_axis_tdata  <= \)!head_valid ? 64'd0 : \((high_half ? head\[127:64\] : head\[63:0\])\);$/\1\2;/

# labeler: free_mask_idle held high through a plane end
s/^\(    assign free_mask_idle = \)!plane_end_pulse;$/\11'b1;/

# label_allocator: the map banks no longer open while free_mask_idle is low
s/^\(        assign map_load = !rst_n || \)!free_mask_idle || /\1/
