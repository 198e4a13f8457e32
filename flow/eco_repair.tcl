# Timing ECO on the routed block: the repair
# Sourced by the ECO (eco.tcl) and by the trial of its route with held
# wiring (eco_held/patch.tcl). It reads the routed block, repairs slew, load,
# setup and hold, and leaves in 'before' each cell's master and place before
# the repair, and in 'before_nets' each cell's signal nets.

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

# Find clock leaf buffers over the clock slew target
# Sign-off holds clock pins to 60 ps at TT, and timing repair leaves clock
# nets alone. The leaf buffers were sized on estimated wiring, so a leaf
# whose routed slew at the slow corner exceeds ECO_CLOCK_SLEW_PS takes the
# next size of the tree's list.
proc slow_clock_leaves {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set size [lsearch -exact $::env(CTS_BUF_LIST) $master]
        if {$size < 0 || $size == [llength $::env(CTS_BUF_LIST)] - 1} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
            continue
        }
        set pins [get_pins -of_objects [get_nets [$output getName]]]
        set worst 0
        set driver {}
        foreach pin $pins {
            if {[get_property $pin direction] eq "input"} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            } else {
                set driver [get_cells -of_objects $pin]
            }
        }
        if {$worst > $::env(ECO_CLOCK_SLEW_PS)} {
            lappend found [list $driver [lindex $::env(CTS_BUF_LIST) [expr {$size + 1}]] $worst]
        }
    }
    return $found
}
set clock_leaves [slow_clock_leaves]
puts "eco: [llength $clock_leaves] clock leaf buffers over $::env(ECO_CLOCK_SLEW_PS) ps of slew at the slow corner"

# Stop here when nothing needs repair
# Hold is held to the flow's margin, as in every repair before.
set margin $::env(HOLD_SLACK_MARGIN)
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
set misses [electrical_misses]
puts "eco: $misses slew and capacitance misses"
if {$setup_worst >= 0 && $hold_worst >= $margin && $misses == 0 && ![llength $clock_leaves]} {
    puts "eco: no setup violation, hold within the $margin ps margin and no slew or load miss, the block is written unchanged"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
    exit
}

# Note every cell's master and place before the repair
set before {}
set before_nets {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    dict set before_nets [$inst getName] $nets
}

# Repair setup, then hold with the flow's margin
remove_fillers
global_route -start_incremental

# Size up the slow clock leaves first, since their loads' hold follows
for {set round 0} {$round < 3 && [llength $clock_leaves]} {incr round} {
    foreach entry $clock_leaves {
        lassign $entry driver size worst
        puts [format "eco: clock leaf %s at %.1f ps takes %s" [get_full_name $driver] $worst $size]
        replace_cell $driver $size
    }
    set clock_leaves [slow_clock_leaves]
}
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
