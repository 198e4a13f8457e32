# Placed timing, congestion and picture

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_DIR)/constraints/agave_rce_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/place_func

# Cell counts by flavour
set cells 0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
}
puts "place_report: $cells cells, [join [lmap {flavour count} $flavours {format "%s %.1f%%" $flavour [expr {100.0 * $count / $cells}]}] {, }]"
report_design_area

# Timing of mode func at the slow corner
estimate_parasitics -placement
puts "place_report: func setup at slow, worst [format %.1f [sta::worst_slack -max -scene slow]] ps, total [format %.1f [sta::total_negative_slack -max -scene slow]] ps"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $report.electrical
puts "place_report: worst paths in $report.paths"

# Congestion from a trial global route
# The route is thrown away and only its overflow report is kept.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $report.congestion.rpt -verbose
puts "place_report: congestion in $report.congestion.rpt"

# Picture of the placement without the supply mesh
gui::show "
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    save_image -resolution 0.1 $report.png
" false
puts "place_report: picture in $report.png"
