# ============================================================================
# gray_bus_report_spread.sed : one write-pointer spread over the limit
# ============================================================================
/^slow  *u_lane2  *u_elastic_buffer\.u_write_pointer_sync /s/  *0\.[0-9]*/   1.250/2
