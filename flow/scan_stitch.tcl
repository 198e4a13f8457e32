# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set start [[$iterm getInst] getName]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "scan_stitch: the clock of $start is open"
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            error "scan_stitch: clock net [$net getName] of $start has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match BUF* $master]} {
            set iterm [$inst findITerm A]
        } else {
            error "scan_stitch: the clock of $start passes [$inst getName] ($master)"
        }
    }
}

# Net driven by a pin, made if the pin is open
proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_qn"]
        $iterm connect $net
    }
    return $net
}

# Group the scan flops by clock domain
set domains {clk_core {} clk_cfg {}}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set port [clock_port [$inst findITerm CLK]]
        if {![dict exists $domains $port]} {
            error "scan_stitch: [$inst getName] is clocked from $port"
        }
        dict lappend domains $port $inst
    }
}

# Order each domain into its chains by location
# Chains 0 to 6 take clk_core and chain 7 takes clk_cfg, as the constraints
# assume. A domain is cut into bands of equal count from north to south, and
# each band is walked in an even number of rows, west to east and back, so
# that a chain starts and ends at the west end of its band, towards the scan
# ports on the west edge.
set chains {}
foreach {domain count} {clk_core 7 clk_cfg 1} {
    set located {}
    foreach inst [dict get $domains $domain] {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -real -decreasing -index 2 $located]
    set total [llength $located]
    if {$total < $count} {
        error "scan_stitch: $domain has $total flops for $count chains"
    }
    for {set band 0} {$band < $count} {incr band} {
        set members [lrange $located [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
        set high [lindex $members 0 2]
        set low [lindex $members end 2]
        set rows [expr {2 * max(1, round(($high - $low) / $dbu / 6.0))}]
        set pitch [expr {max(1.0, double($high - $low) / $rows)}]
        set ordered {}
        foreach member $members {
            set row [expr {min($rows - 1, int(($high - [lindex $member 2]) / $pitch))}]
            set key [expr {$row % 2 ? -[lindex $member 1] : [lindex $member 1]}]
            lappend ordered [list [lindex $member 0] $row $key]
        }
        set ordered [lsort -integer -index 2 $ordered]
        set ordered [lsort -integer -index 1 $ordered]
        lappend chains [list $domain [lmap entry $ordered {lindex $entry 0}]]
    }
}

# Keep a flop fed straight from a port off the end of a chain
# A reset synchronizer's first stage would otherwise pass an asynchronous
# input straight on to scan_out.
set index 0
foreach chain $chains {
    lassign $chain domain flops
    set last [lindex $flops end]
    set data [[$last findITerm D] getNet]
    if {$data ne "NULL" && [llength [$data getBTerms]]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 $last]
        lset chains $index [list $domain $flops]
        puts "scan_stitch: moved [$last getName] off the end of chain $index"
    }
    incr index
}

# Stitch each chain from scan_in through SI and QN to scan_out
# SDFH has only an inverting output, so every stage inverts the shifted data.
set index 0
foreach chain $chains {
    lassign $chain domain flops
    set input [$block findBTerm "scan_in\[$index\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block [$inst findITerm QN]]
    }

    # Replace the tie that held scan_out low
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[string match TIELO* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }

    lassign [[lindex $flops 0] getLocation] x0 y0
    lassign [[lindex $flops end] getLocation] x1 y1
    puts [format "scan_stitch: chain %d on %s, %d flops, from (%.1f, %.1f) to (%.1f, %.1f)" $index $domain [llength $flops] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    incr index
}
