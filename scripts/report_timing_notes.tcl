# Timing notes of one corner and mode

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "report_timing_notes: FAIL $message"
    exit 1
}

proc note {message} {
    puts "report_timing_notes: $message"
}

set corner [setting NOTES_CORNER SS]
set mode [setting NOTES_MODE func]
set view [setting NOTES_VIEW signoff]
set database [setting NOTES_DB build/flow/results/asap7/agave_rce/eco/6_final.odb]
set parasitics [setting NOTES_SPEF build/flow/results/asap7/agave_rce/eco/6_final.spef]
set out [setting NOTES_OUT build/notes]
set compare [setting NOTES_COMPARE ""]
set platform build/platform/asap7

if {$corner ni {SS TT FF}} {
    fail "NOTES_CORNER is $corner, not one of SS, TT and FF"
}
if {$view eq "flow"} {
    set mode flow
} elseif {$view ne "signoff"} {
    fail "NOTES_VIEW is $view, not signoff or flow"
} elseif {$mode ni {func shift}} {
    fail "NOTES_MODE is $mode, not func or shift"
}
set label [setting NOTES_LABEL ${mode}_$corner]
foreach path [list $database $parasitics constraints/agave_rce_$mode.sdc] {
    if {![file exists $path]} {
        fail "$path not found"
    }
}
if {$compare ne "" && ![file exists $compare]} {
    fail "$compare not found"
}
file mkdir $out

source scripts/timing_setup.tcl
set margin [flow_hold_margin]
note "$label: mode $mode at $corner as $view times it, hold margin of the flow $margin ps"

# Read the libraries of one corner
# Sign-off's view reads the sequential libraries without the clock gate's
# condition, as sign-off does. The flow reads the kit as it is.
proc read_libraries {platform out corner edited scene} {
    set scene_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach library [corner_libraries $platform $out $corner $edited] {
        read_liberty {*}$scene_option $library
    }
}
suppress_message STA 1212
if {$view eq "signoff"} {
    read_libraries $platform $out $corner 1 ""
} else {
    define_corners slow fast
    read_libraries $platform $out SS 0 slow
    read_libraries $platform $out FF 0 fast
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    fail "the libraries do not time in picoseconds"
}

# Read the layout
note "$label: reading $database"
read_db $database
set block [ord::get_db_block]

# Read the parasitics
# Sign-off's files name hierarchy with '|', the flow's with '/'.
proc read_parasitics {path scenes} {
    note "reading parasitics $path"
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
    if {![llength $scenes]} {
        read_spef $path
    }
    foreach scene $scenes {
        read_spef -corner $scene $path
    }
    sta::set_path_divider /
}

# Read the constraints
# Sign-off reads one corner, its parasitics before the constraints and again
# after them. The flow's sessions (repair, ECO, final report) read both
# corners and the constraints before the parasitics, so the port budgets pick
# their reference register from arrivals without wiring and over two corners.
proc read_constraints {mode} {
    set ::clock_tree_built 1
    note "reading constraints/agave_rce_$mode.sdc"
    source constraints/agave_rce_$mode.sdc
    set_propagated_clock [all_clocks]
}
if {$view eq "signoff"} {
    read_parasitics $parasitics {}
    read_constraints $mode
    set_operating_conditions -analysis_type on_chip_variation
    read_parasitics $parasitics {}
} else {
    read_constraints $mode
    read_parasitics $parasitics {slow fast}
}

# Check that the parasitics belong to this layout
# A driver may lack parasitics only where its net has no wiring (unused
# inputs, dummy clock loads, tie cells).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "cannot read report_parasitic_annotation"
}
set bare {}
foreach line [lrange [split $text \n] 1 end] {
    dict set bare [string map {\\ {}} [string trim $line]] 1
}
set missing {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getName }]
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            lappend drivers [$port getName]
        }
    }
    foreach driver $drivers {
        if {[dict exists $bare [string map {\\ {}} $driver]]} {
            lappend missing [$net getName]
        }
    }
}
note "$label: $unannotated drivers without parasitics, [llength $missing] of them on routed nets"
if {[llength $missing]} {
    fail "[llength $missing] routed nets, such as [lindex $missing 0], have no parasitics in $parasitics, which does not belong to $database"
}

# Report the reference registers of the port budgets
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin_name
    set pin $::clock_arrival::chosen($key)
    if {$view eq "signoff"} {
        note [format "%s: port budgets of %s count from %s, clock arrival %.1f ps late, %.1f ps early" $label $clock \
            $pin_name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    } else {
        note "$label: port budgets of $clock count from $pin_name"
    }
}

# Report the flow's view and stop
if {$view eq "flow"} {
    if {$corner eq "TT"} {
        fail "the flow times SS and FF only"
    }
    set scene [dict get {SS slow FF fast} $corner]
    note [format "figure %s setup %.2f ps at SS, hold %.2f ps at FF (%s, parasitics %s, the flow's two corners)" $label \
        [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] $database $parasitics]
    note "$label: worst hold path at $corner"
    report_checks -path_delay min -scenes $scene -format full_clock_expanded -fields {cap slew fanout} -digits 1
    note "$label: hold endpoints under $margin ps at $corner"
    report_checks -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin \
        -sort_by_slack -format end -digits 2
    note "$label: done"
    exit 0
}

# Summarize the session
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
note [format "figure %s setup %.2f ps hold %.2f ps (%s, parasitics %s)" $label $setup_worst $hold_worst $database \
    $parasitics]

# Path figures in picoseconds
proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc clock_pin {pin} {
    set instance [get_cells -of_objects $pin]
    foreach candidate [get_pins -quiet -of_objects $instance] {
        if {[get_property $candidate is_register_clock]} {
            return $candidate
        }
    }
    return ""
}

proc is_port {pin} {
    return [$pin is_top_level_port]
}

proc master_of {pin} {
    if {[is_port $pin]} {
        return port
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# Copy what a path holds
# The timer frees its paths on a later search and on some pin queries, so
# each path is copied out before anything else is asked.
proc path_record {path_end} {
    set points {}
    foreach point [get_property $path_end points] {
        lappend points [list [get_property $point pin] [get_property $point arrival]]
    }
    set clock_pins {}
    foreach clock_path [list [$path_end target_clk_path] [$path_end path]] {
        if {$clock_path ne "NULL"} {
            lappend clock_pins {*}[$clock_path pins]
        }
    }
    set launch_clock [get_property $path_end startpoint_clock]
    set capture_clock [$path_end target_clk]
    return [dict create start [get_property $path_end startpoint] end [get_property $path_end endpoint] \
        slack [ps [$path_end slack]] arrival [ps [$path_end data_arrival_time]] \
        required [ps [$path_end data_required_time]] check [ps [$path_end margin]] \
        capture [ps [$path_end target_clk_delay]] points $points clock_pins $clock_pins \
        same_clock [expr {$launch_clock ne "" && $launch_clock ne "NULL" && $capture_clock ne "NULL"
                          && [get_name $launch_clock] eq [get_name $capture_clock]}] \
        period [expr {$capture_clock eq "NULL" ? 0.0 : [get_property $capture_clock period]}]]
}

# Break a path into clocks, cells and wires
# Launch and capture latencies are the arrivals at the two clock pins, so
# their difference is the skew that the path sees before pessimism removal.
# The clock terms (uncertainty less pessimism removal) of a setup path are
# given only within one clock, whose next edge is one period on.
proc breakdown {record side} {
    dict with record {}
    set launch_pin ""
    set launch 0.0
    set start_kind [master_of $start]
    if {![is_port $start]} {
        set launch_pin [clock_pin $start]
    }
    if {$launch_pin ne ""} {
        set launch [get_property $launch_pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    }
    set first [lindex $points 0 1]
    set clock_to_output [expr {$launch_pin eq "" ? 0.0 : $first - $launch}]
    set port_arrival [expr {$launch_pin eq "" ? $first : 0.0}]
    set cells 0
    set buffers 0
    set cell_delay 0.0
    set buffer_delay 0.0
    set wire_delay 0.0
    set largest {0.0 ""}
    set previous $first
    foreach point [lrange $points 1 end] {
        lassign $point pin time
        set step [expr {$time - $previous}]
        set previous $time
        if {[is_port $pin] || [get_property $pin direction] eq "input"} {
            set wire_delay [expr {$wire_delay + $step}]
            continue
        }
        incr cells
        set master [master_of $pin]
        if {[regexp {^(BUF|HB)} $master]} {
            incr buffers
            set buffer_delay [expr {$buffer_delay + $step}]
        } else {
            set cell_delay [expr {$cell_delay + $step}]
        }
        if {$step > [lindex $largest 0]} {
            set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
            set largest [list $step "[get_full_name [get_cells -of_objects $pin]] ($master, fanout $fanout)"]
        }
    }
    set gates {}
    foreach pin $clock_pins {
        if {![is_port $pin] && [string match ICG* [master_of $pin]] && [get_property $pin direction] eq "output"} {
            dict set gates [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    if {$side eq "min"} {
        set clock_terms [expr {$required - $capture - $check}]
    } elseif {$same_clock} {
        set clock_terms [expr {$period + $capture - $check - $required}]
    } else {
        set clock_terms ""
    }
    return [dict create start [get_full_name $start] end [get_full_name $end] start_kind $start_kind \
        end_kind [master_of $end] slack $slack launch $launch capture $capture \
        clock_to_output $clock_to_output port_arrival $port_arrival data [expr {$arrival - $launch}] \
        cells $cells buffers $buffers \
        cell_delay $cell_delay buffer_delay $buffer_delay wire_delay $wire_delay largest $largest \
        check $check clock_terms $clock_terms gates [dict keys $gates]]
}

proc print_breakdown {figures side} {
    dict with figures {
        note [format "  from %s (%s) to %s (%s), slack %.2f ps" $start $start_kind $end $end_kind $slack]
        note [format "  launch clock %.1f ps, capture clock %.1f ps%s, skew %+.1f ps against this check" $launch $capture \
            [expr {$end_kind eq "port" ? " (the port's reference register)" : ""}] \
            [expr {$side eq "max" ? $launch - $capture : $capture - $launch}]]
        if {$start_kind eq "port"} {
            note [format "  arrival at the input port %.1f ps (input delay after the reference register's clock)" $port_arrival]
        }
        note [format "  clock to output %.1f ps, %d cells (%d of them buffers) %.1f + %.1f ps, wires %.1f ps, data path %.1f ps" \
            $clock_to_output $cells $buffers $cell_delay $buffer_delay $wire_delay [expr {$data - $port_arrival}]]
        if {$cells} {
            note [format "  largest stage %.1f ps at %s" {*}$largest]
        }
        set inside [expr {$data - $port_arrival}]
        if {$inside > 0} {
            note [format "  data path shares: clock to output %.0f%%, logic %.0f%%, buffers %.0f%%, wires %.0f%%" \
                [expr {100 * $clock_to_output / $inside}] [expr {100 * $cell_delay / $inside}] \
                [expr {100 * $buffer_delay / $inside}] [expr {100 * $wire_delay / $inside}]]
        }
        set terms [expr {$clock_terms eq "" ? "not split between two clocks" : [format "%.1f ps" $clock_terms]}]
        if {$end_kind eq "port"} {
            set check_name "output delay"
        } else {
            set check_name [expr {$side eq "max" ? "setup time" : "hold time"}]
        }
        note [format "  %s %.1f ps, uncertainty less pessimism removal %s" $check_name $check $terms]
        if {[llength $gates]} {
            note "  clock gates on the clock paths: [join $gates {, }]"
        }
    }
}

# Report the worst three setup paths and the worst hold path
# A new path search frees the paths of the last one, so every path is broken
# down before report_checks runs.
set reports {}
set rank 0
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] 0 2] {
    incr rank
    lappend reports max "setup path $rank" [path_record $path_end]
}

# Add the worst setup paths of the next two launch registers
# The worst endpoints often share one launch register and its logic cone.
set starts {}
foreach {side title record} $reports {
    dict set starts [get_full_name [dict get $record start]] 1
}
set others 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    if {$others == 2} {
        break
    }
    set start [get_full_name [get_property $path_end startpoint]]
    if {[dict exists $starts $start]} {
        continue
    }
    dict set starts $start 1
    incr others
    lappend reports max "setup path from another launch point, $others" [path_record $path_end]
}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    lappend reports min "worst hold path" [path_record $path_end]
    break
}
foreach {side title record} $reports {
    set figures [breakdown $record $side]
    note "$label: $title"
    report_checks -path_delay $side -to [dict get $record end] -format full_clock_expanded -fields {cap slew fanout} -digits 1
    print_breakdown $figures $side
}

# List the hold endpoints under the flow's margin
set table $out/$label.hold.tsv
set channel [open $table w]
puts $channel [join {endpoint startpoint slack launch data capture hold_time clock_terms} \t]
set count 0
set records [lmap path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                               -slack_max $margin -sort_by_slack] { path_record $path_end }]
foreach record $records {
    set figures [breakdown $record min]
    dict with figures {
        puts $channel [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $end $start $slack $launch $data $capture \
            $check $clock_terms]
    }
    incr count
}
close $channel
note "$label: $count hold endpoints under $margin ps, listed in $table"

# Compare with the endpoints of another session
# The change of each endpoint's slack from this session to the other is split
# into the parts of its launch clock, data path, capture clock, hold time and
# the remaining clock terms (uncertainty less pessimism removal).
if {$compare ne ""} {
    set channel [open $compare]
    set lines [lrange [split [string trim [read $channel]] \n] 1 end]
    close $channel
    note "$label: the endpoints of $compare, and what moved their slack from here to there"
    note [format "  %-64s %8s %8s %8s %8s %8s %8s %8s" endpoint here there launch data capture hold clock]
    set changes {}
    foreach line $lines {
        lassign [split $line \t] end start slack launch data capture check clock_terms
        set pin [get_pins -quiet $end]
        if {$pin eq ""} {
            set pin [get_ports -quiet $end]
        }
        if {$pin eq ""} {
            note [format "  %-64s not in this layout" $end]
            continue
        }
        set record [path_record [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]]
        set here [breakdown $record min]
        lappend changes [expr {$slack - [dict get $here slack]}]
        note [format "  %-64s %8.2f %8.2f %+8.2f %+8.2f %+8.2f %+8.2f %+8.2f" $end [dict get $here slack] $slack \
            [expr {$launch - [dict get $here launch]}] [expr {$data - [dict get $here data]}] \
            [expr {[dict get $here capture] - $capture}] [expr {[dict get $here check] - $check}] \
            [expr {[dict get $here clock_terms] - $clock_terms}]]
    }
    if {[llength $changes]} {
        set sorted [lsort -real $changes]
        set sum [tcl::mathop::+ {*}$sorted]
        note [format "%s: %d endpoints, slack there less here from %+.2f to %+.2f ps, median %+.2f ps, mean %+.2f ps" \
            $label [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]] \
            [expr {$sum / [llength $sorted]}]]
    }
}
note "$label: done"
