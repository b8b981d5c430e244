# ==============================================================================
# final.tcl                    Extracted slack and clock lead
# ==============================================================================

source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

report_timing_summary $::env(REPORTS_DIR)/6_timing.rpt "Slack on extracted wires"
report_macro_clocks $::env(REPORTS_DIR)/6_macro_clocks.rpt "Macro clock lead on extracted wires"
