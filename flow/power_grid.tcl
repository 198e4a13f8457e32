# Static IR drop at the SoC's feed points

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set report $::env(REPORTS_DIR)/power_grid

# Read the block at the typical corner
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/agave_rce_func.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/final_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the activity and the SRAM power
# Without the workload's own activity, every input toggles at the given
# rate and the timer carries it through the logic. Each SRAM draws the
# power that the specification gives for full activity.
set_power_activity -input -activity $::env(IR_ACTIVITY)
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_MACRO_MW) / 1000.0}]
        incr macros
    }
}
report_power > $report.power
puts "power_grid: $macros SRAMs at $::env(IR_MACRO_MW) mW, power in $report.power"

# Feed each rail at the strap crossings under the SoC's bumps
source $::env(FLOW_DIR)/feed_points.tcl
set voltage $::env(IR_SUPPLY_V)
set feeds [feed_points $block $::env(IR_BUMP_PITCH_UM)]
dict for {net points} $feeds {
    set channel [open $report.$net.sources w]
    foreach point $points {
        puts $channel [format "%.3f, %.3f, %.1f, %.3f" {*}$point $::env(IR_BUMP_SIZE_UM) [expr {$net eq "VDD" ? $voltage : 0.0}]]
    }
    close $channel
    puts "power_grid: $net feed points \[[join [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}] {, }]\]"

    # Solve the grid
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $voltage : 0.0}]
    analyze_power_grid -net $net -vsrc $report.$net.sources -error_file $report.$net.errors \
        -voltage_file $report.$net.voltage.csv
}
