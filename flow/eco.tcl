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

# Count slew and load misses on the extracted wiring
# Liberty's limits at the slow corner bind; the flow repaired them on
# estimated wiring only, and routing lengthened some of those nets.
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Stop here when nothing needs repair
# Hold is held to the flow's margin, as in every repair before.
set margin $::env(HOLD_SLACK_MARGIN)
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
set misses [electrical_misses]
puts "eco: $misses slew and capacitance misses"
if {$setup_worst >= 0 && $hold_worst >= $margin && $misses == 0} {
    puts "eco: no setup violation, hold within the $margin ps margin and no slew or load miss, the block is written unchanged"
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
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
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
# Each such cell keeps a site free on both sides. This does not prevent the
# router's DRT-1231 below, but it is kept because the signed-off ECO layout
# was built with it.
set kept {}
set padded {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        dpl::set_padding_inst $inst 1 1
        lappend padded $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
}
puts "eco: [llength $padded] cells legalized with a free site on each side"
check_placement -verbose

# Clear the wiring of every net whose pins changed or moved
# The nets of the cells beside a changed cell are cleared too. Like the
# padding, this does not prevent DRT-1231 and is kept for the signed-off
# layout.
set dbu [$block getDbUnitsPerMicron]
set rows {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}
set reach [expr {round(0.5 * $dbu)}]
set cleared {}
foreach inst $changed {
    dict set cleared [$inst getName] $inst
    set box [$inst getBBox]
    set height [$box getDY]
    foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
        if {![dict exists $rows $y]} {
            continue
        }
        foreach entry [dict get $rows $y] {
            lassign $entry x0 x1 other
            if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
                dict set cleared [$other getName] $other
            }
        }
    }
}
set touched {}
dict for {name inst} $cleared {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
proc clear_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
clear_wires [dict values $touched]
puts "eco: [llength $changed] cells added, resized or moved; [dict size $touched] nets of them and their neighbours to route again"

# Route the touched nets
# The incremental route stops with DRT-1231 when it rips up a routed net
# inside a routing window that one of the net's pins enters by a few
# nanometres while the pin's access points lie outside. The M2 pin bars of
# SDFHx1 meet this even on an unchanged block. Clearing only the named nets
# and routing again met a new such pin in each of three rounds, so every
# signal net's wiring is cleared and routed again along the global routes.
# Any other error stops the stage.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message options]} {
    if {![string match *DRT-1231* $message]} {
        return -options $options $message
    }
    puts "eco: detailed routing stopped ($message); every signal net is routed again"
    set signal_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
            lappend signal_nets $net
        }
    }
    clear_wires $signal_nets
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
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
puts "eco: after, [electrical_misses] slew and capacitance misses on the flow's extraction"
