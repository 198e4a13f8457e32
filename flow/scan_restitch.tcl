# Scan chain order by clock leaf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan stages behind a net, through buffers
# Each entry is {kind object first} where first is the pin or port that the
# net itself feeds on the way, and the buffers passed are noted in
# ::restitch_buffers.
proc scan_stages {net {first ""}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port $bterm [expr {$first eq "" ? $bterm : $first}]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set hop [expr {$first eq "" ? $iterm : $first}]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $hop]
        } elseif {[string match BUF* $master] && $pin eq "A"} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                set stages [scan_stages $next $hop]
                if {[llength $stages]} {
                    lappend ::restitch_buffers $inst
                    lappend found {*}$stages
                }
            }
        }
    }
    return $found
}

# Input port behind a data pin, through buffers
proc port_fed {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc chain_length {flops} {
    set length 0
    set previous {}
    foreach inst $flops {
        set location [$inst getLocation]
        if {[llength $previous]} {
            set length [expr {$length + abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
        }
        set previous $location
    }
    return $length
}

proc leaf_changes {flops} {
    set changes 0
    set previous ""
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

# Trace the chains that placement stitched
set ::restitch_buffers {}
set chains {}
for {set index 0} {$index < 8} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set stages [scan_stages [$input getNet]]
    if {[llength $stages] != 1 || [lindex $stages 0 0] ne "flop"} {
        error "scan_restitch: scan_in\[$index\] reaches [llength $stages] scan stages"
    }
    set head [[[lindex $stages 0 1] findITerm SI] getNet]
    set flops {}
    while {1} {
        lassign [lindex $stages 0] kind object first
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                error "scan_restitch: chain $index ends at [$object getName]"
            }
            set tail $first
            break
        }
        lappend flops $object
        set stages [scan_stages [[$object findITerm QN] getNet]]
        if {[llength $stages] != 1} {
            error "scan_restitch: [$object getName] on chain $index reaches [llength $stages] scan stages"
        }
    }
    lappend chains [list $head $flops $tail]
}

# Order each chain by clock leaf, then by location
# A chain keeps its flops. Its leaves are walked by their centres, west to
# east along the north half of the chain and back along the south half, so
# that the chain still starts and ends at the west end. Within a leaf the
# walk goes from the flop nearest the chain's last one to the nearest next.
set reordered {}
set total_before 0
set total_after 0
set total_least 0
set total_length_before 0.0
set total_length_after 0.0
set index 0
foreach chain $chains {
    lassign $chain head flops tail
    set leaves {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    }
    set centres {}
    dict for {leaf members} $leaves {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}]
        lappend centres [list $leaf $x $y]
    }
    set ys [lsort -real [lmap centre $centres {lindex $centre 2}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set north [lsort -real -index 1 [lmap centre $centres {expr {[lindex $centre 2] >= $middle ? $centre : [continue]}}]]
    set south [lsort -real -decreasing -index 1 [lmap centre $centres {expr {[lindex $centre 2] < $middle ? $centre : [continue]}}]]
    set ordered {}
    set here [list [tcl::mathfunc::min {*}[lmap member [concat {*}[dict values $leaves]] {lindex $member 1}]] $middle]
    foreach row [list $north $south] {
        foreach centre $row {
            set members [dict get $leaves [lindex $centre 0]]
            while {[llength $members]} {
                set best 0
                set best_span -1
                set position 0
                foreach member $members {
                    set span [expr {abs([lindex $member 1] - [lindex $here 0]) + abs([lindex $member 2] - [lindex $here 1])}]
                    if {$best_span < 0 || $span < $best_span} {
                        set best $position
                        set best_span $span
                    }
                    incr position
                }
                set member [lindex $members $best]
                lappend ordered [lindex $member 0]
                set here [lrange $member 1 2]
                set members [lreplace $members $best $best]
            }
        }
    }

    # Keep a flop fed straight from a port off the end of the chain
    set last [lindex $ordered end]
    if {[port_fed [$last findITerm D]]} {
        set ordered [linsert [lrange $ordered 0 end-1] end-1 $last]
        puts "scan_restitch: moved [$last getName] off the end of chain $index"
    }

    set before [leaf_changes $flops]
    set after [leaf_changes $ordered]
    set length_before [expr {[chain_length $flops] / double($dbu)}]
    set length_after [expr {[chain_length $ordered] / double($dbu)}]
    set total_length_before [expr {$total_length_before + $length_before}]
    set total_length_after [expr {$total_length_after + $length_after}]
    set least [expr {[dict size $leaves] - 1}]
    incr total_before $before
    incr total_after $after
    incr total_least $least
    puts [format "scan_restitch: chain %d, %d flops on %d leaves, leaf changes %d before and %d after, %.0f um between flops before and %.0f after" \
        $index [llength $ordered] [dict size $leaves] $before $after $length_before $length_after]
    lappend reordered [list $head $ordered $tail]
    incr index
}
puts [format "scan_restitch: leaf changes along the chains %d before and %d after, at least %d; %.0f um between flops before and %.0f after" \
    $total_before $total_after $total_least $total_length_before $total_length_after]

# Stitch each chain again from its scan input to its scan output
foreach chain $reordered {
    lassign $chain head flops tail
    set previous $head
    foreach inst $flops {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
}

# Remove the buffers that the old order left without a load
# A removed buffer can leave the one ahead of it without a load, so the
# pass is repeated until nothing changes.
set candidates [lsort -unique [lmap inst $::restitch_buffers {$inst getName}]]
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach name $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set loads [llength [$output getBTerms]]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set changed 1
        }
    }
}
puts "scan_restitch: $removed buffers of the old order removed"
