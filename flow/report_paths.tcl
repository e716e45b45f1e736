# ==============================================================================
# report_paths.tcl : worst setup paths under the flow's constraints
# ==============================================================================

source $::env(TDEC_FLOW_DIR)/report_util.tcl
set corner [open_corner_session]

report_checks -path_delay max -group_path_count 5 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew} -digits 4 \
  > $::env(TDEC_PATHS)
