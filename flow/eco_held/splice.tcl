# Trial of the ECO route with held wiring, splice: the cleared nets' wiring
# from the scratch session's DEF (routed_nets.tcl, written by
# scripts/eco_held_def.py routes) goes into the patched block, whose other
# wiring is unchanged. Then fill, supplies and the flow's slack report, as
# in the ECO. This is a trial: make eco does not use it.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set out $::env(ECO_PATCH_DIR)
read_db $out/patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set f [open $out/routed_nets.tcl]
set count 0
while {[gets $f line] >= 0} {
    lassign $line name paths
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "splice: no net $name in the patched block" }
    if {[$net getWire] ne "NULL"} { error "splice: net $name already has wiring" }
    set wire [odb::dbWire_create $net]
    set enc [odb::dbWireEncoder]
    $enc begin $wire
    foreach path $paths {
        lassign $path layer elements
        $enc newPath [$tech findLayer $layer] ROUTED
        foreach element $elements {
            set args [lassign $element kind]
            switch -- $kind {
                P {
                    if {[llength $args] ni {2 3}} { error "splice: net $name: point $element" }
                    $enc addPoint {*}$args
                }
                V {
                    set via [$tech findVia [lindex $args 0]]
                    if {$via ne "NULL"} {
                        $enc addTechVia $via
                    } else {
                        set via [$block findVia [lindex $args 0]]
                        if {$via eq "NULL"} { error "splice: net $name: no via [lindex $args 0]" }
                        $enc addVia $via
                    }
                }
                R { $enc addRect {*}$args }
                default { error "splice: net $name: element $element" }
            }
        }
    }
    $enc end
    incr count
}
close $f
puts "splice: wiring of $count nets spliced"
if {![design_is_routed]} {
    error "splice: nets are left unrouted"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# Report the slack on the new wiring
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    puts [format "splice: after, %s setup worst %.1f ps, hold worst %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
