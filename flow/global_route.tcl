# ==============================================================================
# global_route.tcl             Slack and clock lead at global route
# ==============================================================================

source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

report_timing_summary $::env(REPORTS_DIR)/5_timing.rpt "Slack at global route"
report_macro_clocks $::env(REPORTS_DIR)/5_macro_clocks.rpt "Macro clock lead at global route"
