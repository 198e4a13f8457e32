# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed block and its constraints
puts "eco: reading $::env(ECO_SOURCE)"
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Read the extracted parasitics at both corners
# The routed block's own extraction is read, never sign-off's, so that a
# build from a clean checkout repeats the same repair. The kit has one set
# of extraction rules, which sign-off reads at every corner as well.
set spef $::env(ECO_SPEF)
if {![file exists $spef]} {
    error "eco: no parasitics at $spef"
}
foreach corner $::env(CORNERS) {
    puts "eco: $corner parasitics from $spef"
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# Report the slack at each corner
proc report_slack {label} {
    foreach corner $::env(CORNERS) {
        puts [format "eco: %s, %s setup worst %.1f ps total %.1f ps, hold worst %.1f ps total %.1f ps" $label $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}
report_slack before

# Stop here when nothing needs repair
# Hold is held to the flow's margin, as in every repair before.
set margin $::env(HOLD_SLACK_MARGIN)
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
if {$setup_worst >= 0 && $hold_worst >= $margin} {
    puts "eco: no setup violation and hold within the $margin ps margin, the block is written unchanged"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
    exit
}

# Note every cell's master and place before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup, then hold with the flow's margin
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
if {$setup_worst < 0} {
    repair_timing -setup -verbose
}
repair_timing -hold -hold_margin $margin -verbose

# Delay the hold endpoints that repair left
# Each takes one hold buffer of its own in front of the pin, and the pass is
# repeated while it helps.
for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {![llength [get_ports -quiet [get_full_name $pin]]] && [get_property $pin direction] eq "input"} {
                dict set pins [get_full_name $pin] $pin
            }
        }
    }
    if {![dict size $pins]} {
        break
    }
    set count 0
    dict for {name pin} $pins {
        set net [get_nets -of_objects $pin]
        insert_buffer -net [get_full_name $net] -load_pins $pin -buffer_cell $::env(HOLD_BUF_CELL) \
            -buffer_name eco_hold_${round}_$count -net_name eco_hold_${round}_$count
        incr count
    }
    puts "eco: round $round, $count hold buffers inserted in front of single endpoints"
}

# Legalize only what the repair added or resized
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clear the wiring of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# Report the slack on the new wiring
# The database is written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
}
report_slack after
