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

# Centres of a net's straps on one layer, across their run
proc strap_centres {block net layer axis} {
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
                if {$axis eq "x"} {
                    lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2}]
                } else {
                    lappend centres [expr {([$shape yMin] + [$shape yMax]) / 2}]
                }
            }
        }
    }
    if {![llength $centres]} {
        error "power_grid: $net has no straps on $layer"
    }
    return [lsort -integer -unique $centres]
}

proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

# Feed each rail at the strap crossing under each of its bumps
# The bumps stand on a square grid, with the VSS grid shifted by half a
# pitch in both directions from the VDD grid, so each rail's bumps are one
# pitch apart. Each bump feeds the crossing of the net's M9 and M8 straps
# nearest to it, where the grid has a node.
set pitch [expr {round($::env(IR_BUMP_PITCH_UM) * $dbu)}]
set die [$block getDieArea]
set voltage $::env(IR_SUPPLY_V)
foreach {net start} [list VDD [expr {$pitch / 2}] VSS $pitch] {
    set columns [strap_centres $block $net M9 x]
    set rows [strap_centres $block $net M8 y]
    set points {}
    for {set y $start} {$y < [$die yMax]} {incr y $pitch} {
        for {set x $start} {$x < [$die xMax]} {incr x $pitch} {
            lappend points [list [expr {double([nearest $columns $x]) / $dbu}] [expr {double([nearest $rows $y]) / $dbu}]]
        }
    }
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
