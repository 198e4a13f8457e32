# Timing ECO on the routed block

source $::env(FLOW_DIR)/eco_repair.tcl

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
