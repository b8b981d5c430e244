# ==============================================================================
# detail_route.tcl             Antenna check after detailed routing
# ==============================================================================

check_antennas -report_file $::env(REPORTS_DIR)/5_antennas.rpt
