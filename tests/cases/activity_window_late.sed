# ============================================================================
# activity_window_late.sed : window ending after the second plane-count read
# ============================================================================
s/^ACTIVITY_WINDOW \([0-9.]*\) [0-9.]*$/ACTIVITY_WINDOW \1 851000.000/
