# Clock insertion delay and skew

set max_insertion_ps 350.0
set max_skew_ps 80.0
set max_gap_ps 10.0
set corners {SS TT FF}
set modes {func shift}
set clocks {clk_core clk_cfg}
set platform build/platform/asap7
set out build/checks/clock_tree
set database build/flow/results/asap7/agave_rce/eco/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}

proc fail {message} {
    puts "clock_tree: FAIL $message"
    exit 1
}

source scripts/timing_setup.tcl

# One corner and mode, in a session of its own
if {[info exists ::env(CLOCK_TREE_CORNER)]} {
    set corner $::env(CLOCK_TREE_CORNER)
    set mode $::env(CLOCK_TREE_MODE)
    suppress_message STA 1212
    foreach library [corner_libraries $platform $out $corner] {
        read_liberty $library
    }
    read_db $database
    if {$::env(CLOCK_TREE_SPEF) eq "placement"} {
        # Model clock wires on M5 and M6, as the tree was built
        source $platform/setRC.tcl
        set_wire_rc -clock -layers {M5 M6}
        estimate_parasitics -placement
    } else {
        read_spef $::env(CLOCK_TREE_SPEF)
    }
    set ::clock_tree_built 1
    source constraints/agave_rce_$mode.sdc
    set_propagated_clock [all_clocks]

    # Measure nominal arrivals, without the OCV derates of the constraints
    unset_timing_derate

    # Latest late and earliest early arrival at every register and SRAM clock pin
    # Arrivals count from the clock port.
    foreach clock $clocks {
        set port [sta::get_port_pin [get_ports $clock]]
        dict set port_arrival $clock [list [get_property $port arrival_max_rise] [get_property $port arrival_min_rise]]
        dict set figures $clock [list 0 -1e9 "" 1e9 "" 0.0 0]
    }
    set sinks [all_registers -clock_pins]
    set unclocked 0
    set macros 0
    foreach pin $sinks {
        set domains [get_property $pin clocks]
        if {[llength $domains] != 1} {
            incr unclocked
            continue
        }
        set macro [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
        incr macros $macro
        set clock [get_name [lindex $domains 0]]
        lassign [dict get $figures $clock] count latest latest_pin earliest earliest_pin sum registers
        lassign [dict get $port_arrival $clock] port_late port_early
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
            incr unclocked
            continue
        }
        set late [expr {$late - $port_late}]
        set early [expr {$early - $port_early}]
        incr count
        # Leave the SRAMs, which are clocked early on purpose, out of the mean
        if {!$macro} {
            set sum [expr {$sum + $late}]
            incr registers
        }
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        if {$early < $earliest} {
            set earliest $early
            set earliest_pin [get_full_name $pin]
        }
        dict set figures $clock [list $count $latest $latest_pin $earliest $earliest_pin $sum $registers]
    }
    set placed_macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr placed_macros
        }
    }
    puts "clock_tree: $corner $mode: [llength $sinks] clock pins, $macros of them on SRAMs, $unclocked without exactly one clock"
    if {$unclocked} {
        fail "$unclocked clock pins at $corner in mode $mode have no single clock arrival"
    }
    if {$macros != $placed_macros} {
        fail "$macros of $placed_macros SRAM clock pins are timed at $corner in mode $mode"
    }
    dict for {clock entry} $figures {
        lassign $entry count latest latest_pin earliest earliest_pin sum registers
        if {$count == 0} {
            fail "$clock reaches no clock pin at $corner in mode $mode"
        }
        puts [format "clock_tree: figure %s %s %s %d %.1f %.1f %.1f %s %s" $corner $mode $clock $count $latest $earliest \
            [expr {$sum / max(1, $registers)}] $latest_pin $earliest_pin]
    }
    exit 0
}

# Check the limits and database
# The gap between the two clocks' mean arrivals is held to 10 ps at every
# corner. The flow balances the two at the slow corner to within half a
# balance buffer, so a wider gap elsewhere means that the trees track apart
# across corners, and every path between the clocks is timed as synchronous.
if {[info exists ::env(CLOCK_TREE_LIMITS_PS)]} {
    lassign $::env(CLOCK_TREE_LIMITS_PS) insertion skew gap
    if {$gap eq ""} {
        set gap $max_gap_ps
    }
    if {!([string is double -strict $insertion] && [string is double -strict $skew] && [string is double -strict $gap])
        || $insertion > $max_insertion_ps || $skew > $max_skew_ps || $gap > $max_gap_ps} {
        fail "CLOCK_TREE_LIMITS_PS must give limits no looser than $max_insertion_ps, $max_skew_ps and $max_gap_ps ps"
    }
    set max_insertion_ps $insertion
    set max_skew_ps $skew
    set max_gap_ps $gap
    puts "clock_tree: limits tightened to $max_insertion_ps ps insertion, $max_skew_ps ps skew and $max_gap_ps ps between the clocks"
}
if {![file exists $database]} {
    fail "$database not found"
}
file mkdir $out
puts "clock_tree: reading $database"
read_db $database
set block [ord::get_db_block]

# Walk each clock network from its port
# A tree is built once buffers stand between the port and the sinks.
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "clock port $clock is missing or open"
    }
    set buffers 0
    set gates 0
    set dummies 0
    set widest 0
    set pending [list [$port getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(INV|CKINV)} $master]} {
                # The tree builder hangs unloaded inverters on leaf nets to balance them
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL" && [llength [$next getITerms]] > 1} {
                    fail "$clock passes the inverter [$inst getName], and the arrivals assume a tree without inversion"
                }
                incr dummies
                continue
            } elseif {[regexp {^(BUF|CLKBUF|HB\d)} $master]} {
                incr buffers
                set next [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr gates
                set next [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {$next ne "NULL"} {
                lappend pending $next
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts "clock_tree: $clock has $buffers buffers, $gates clock gates and $dummies dummy loads, largest fanout $widest"
    if {$buffers == 0} {
        fail "no clock tree is built for $clock in $database (no buffer on its network, largest fanout $widest)"
    }
}

# Find the parasitics
# Sign-off's extraction is used where it is newer than the database.
# Otherwise the layout is extracted here, once for all corners, since the kit
# has a single set of extraction rules.
set spef_folder build/signoff/agave_rce/parasitics
if {[info exists ::env(CLOCK_TREE_SPEF_DIR)]} {
    set spef_folder $::env(CLOCK_TREE_SPEF_DIR)
}
if {[info exists ::env(CLOCK_TREE_PARASITICS)] && $::env(CLOCK_TREE_PARASITICS) eq "placement"} {
    puts "clock_tree: parasitics estimated from placement, so the figures are estimates"
    set basis "estimated from placement"
    foreach corner $corners {
        dict set spef $corner placement
    }
} elseif {[llength [glob -nocomplain $spef_folder/{SS,TT,FF}.spef]] == 3
          && [file mtime $spef_folder/SS.spef] >= [file mtime $database]} {
    set basis "with sign-off's parasitics"
    foreach corner $corners {
        dict set spef $corner $spef_folder/$corner.spef
        puts "clock_tree: $corner parasitics from $spef_folder/$corner.spef"
    }
} else {
    # Take the via resistances from the kit, in ohms, since the rules have none
    set channel [open $platform/setRC.tcl]
    set vias 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
            incr vias
        }
    }
    close $channel
    if {$vias == 0} {
        fail "no via resistance found in $platform/setRC.tcl"
    }
    puts "clock_tree: extracting parasitics from $database"
    file delete $out/agave_rce.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/agave_rce.spef
    if {![file exists $out/agave_rce.spef]} {
        fail "extraction found no routed net in $database, so no parasitics are available"
    }
    set channel [open $out/agave_rce.spef]
    set routed 0
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            incr routed
        }
    }
    close $channel
    if {$routed == 0} {
        fail "extraction found no routed net in $database, so no parasitics are available"
    }
    puts "clock_tree: $routed nets extracted to $out/agave_rce.spef"
    set basis "with extracted parasitics"
    foreach corner $corners {
        dict set spef $corner $out/agave_rce.spef
    }
}

# Measure every corner and mode in a session of its own
set threads 3
if {[info exists ::env(CHECK_THREADS)]} {
    set threads $::env(CHECK_THREADS)
}
set results {}
foreach corner $corners {
    foreach mode $modes {
        set log $out/${corner}_$mode.log
        puts "clock_tree: measuring $corner in mode $mode"
        set ::env(CLOCK_TREE_CORNER) $corner
        set ::env(CLOCK_TREE_MODE) $mode
        set ::env(CLOCK_TREE_SPEF) [dict get $spef $corner]
        set ::env(CHECK_DB) $database
        if {[catch {exec openroad -exit -no_splash -threads $threads [info script] >& $log}]} {
            set channel [open $log]
            set lines [split [read $channel] \n]
            close $channel
            foreach line [lsearch -all -inline $lines {clock_tree: FAIL*}] {
                puts $line
            }
            fail "the session for $corner in mode $mode failed, see $log"
        }
        set channel [open $log]
        set found 0
        foreach line [split [read $channel] \n] {
            if {[regexp {^clock_tree: figure (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> \
                    - - clock count latest earliest mean latest_pin earliest_pin]} {
                lappend results [list $corner $mode $clock $count $latest $earliest $mean $latest_pin $earliest_pin]
                incr found
            } elseif {[string match {clock_tree: *} $line]} {
                puts $line
            }
        }
        close $channel
        if {$found != [llength $clocks]} {
            fail "the session for $corner in mode $mode gave $found of [llength $clocks] clocks, see $log"
        }
    }
}
unset ::env(CLOCK_TREE_CORNER)

# Judge each corner, mode and clock
puts [format "clock_tree: %-6s %-6s %-9s %6s %10s %10s %8s %8s" corner mode clock sinks "latest ps" "earliest ps" "skew ps" "mean ps"]
set failures 0
set worst_insertion 0.0
set worst_skew 0.0
set worst_gap 0.0
foreach result $results {
    lassign $result corner mode clock count latest earliest mean latest_pin earliest_pin
    dict set means $corner $mode $clock $mean
    set skew [expr {$latest - $earliest}]
    set verdict ok
    if {$latest > $max_insertion_ps || $skew > $max_skew_ps} {
        set verdict over
        incr failures
    }
    set worst_insertion [expr {max($worst_insertion, $latest)}]
    set worst_skew [expr {max($worst_skew, $skew)}]
    puts [format "clock_tree: %-6s %-6s %-9s %6d %10.1f %10.1f %8.1f %8.1f %s" $corner $mode $clock $count $latest $earliest $skew \
        $mean $verdict]
    if {$verdict eq "over"} {
        puts "clock_tree:   latest at $latest_pin, earliest at $earliest_pin"
    }
}

# Judge the gap between the clocks' mean arrivals
foreach corner $corners {
    foreach mode $modes {
        set gap [expr {abs([dict get $means $corner $mode clk_core] - [dict get $means $corner $mode clk_cfg])}]
        set verdict ok
        if {$gap > $max_gap_ps} {
            set verdict over
            incr failures
        }
        set worst_gap [expr {max($worst_gap, $gap)}]
        puts [format "clock_tree: %-6s %-6s mean arrivals %.1f ps apart %s" $corner $mode $gap $verdict]
    }
}
set figures [format "worst insertion %.1f ps (limit %.0f), worst skew %.1f ps (limit %.0f), clocks %.1f ps apart (limit %.0f), at %d corners in %d modes %s" \
    $worst_insertion $max_insertion_ps $worst_skew $max_skew_ps $worst_gap $max_gap_ps [llength $corners] [llength $modes] $basis]
if {$failures} {
    fail "$figures, $failures of [llength $results] over"
}
puts "clock_tree: PASS $figures"
