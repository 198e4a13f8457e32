# Final timing at one corner and mode

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set report $::env(REPORTS_DIR)/final_${mode}_[string tolower $corner]

# Read one corner only, as sign-off does
set key [dict get {SS WC TT TC FF BC} $corner]
foreach library [concat $::env(${key}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/agave_rce_$mode.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Summarize setup and hold
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "corner_timing: %s %s setup worst %.1f ps total %.1f ps, hold worst %.1f ps total %.1f ps" $mode $corner \
    $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]

# Keep the worst paths and the electrical violations
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report.setup
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical
report_clock_latency -digits 1 > $report.latency
puts "corner_timing: paths in $report.setup and $report.hold"
