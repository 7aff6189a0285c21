# ============================================================================
# handoff_wrong_name.sed : one port of a hand-off SDC misnamed
# ============================================================================
0,/get_ports {align_flush}/s//get_ports {align_flushed}/
