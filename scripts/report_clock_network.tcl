# Clock network census

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "clock_network: FAIL $message"
    exit 1
}

set database [setting CENSUS_DB build/flow/results/asap7/agave_rce/eco/6_final.odb]
set parasitics [setting CENSUS_SPEF ""]
set corner [setting CENSUS_CORNER TT]
set activity [setting CENSUS_ACTIVITY ""]
set platform build/platform/asap7
set out build/checks/clock_network
if {![file exists $database]} {
    fail "$database not found"
}
file mkdir $out

source scripts/timing_setup.tcl
suppress_message STA 1212
foreach library [corner_libraries $platform $out $corner] {
    read_liberty $library
}
puts "clock_network: reading $database"
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
source constraints/agave_rce_func.sdc
set_propagated_clock [all_clocks]
if {$parasitics eq ""} {
    # Model clock wires on M5 and M6, as the tree was built
    source $platform/setRC.tcl
    set_wire_rc -clock -layers {M5 M6}
    estimate_parasitics -placement
    set basis "wiring estimated from placement"
} else {
    read_spef $parasitics
    set basis "parasitics from $parasitics"
}
if {$activity ne ""} {
    namespace eval ::so {}
    source $activity
    set basis "$basis, activity from $activity"
}
puts "clock_network: $corner, $basis"

# Walk each clock from its port
# The level of a buffer or gate is the number of tree cells ahead of it. A
# dummy load is a cell on a clock net whose output drives nothing.
set census {}
foreach clock {clk_core clk_cfg} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "clock port $clock is missing or open"
    }
    set pending [list [list [$port getNet] 0]]
    set seen {}
    set flops 0
    set srams 0
    while {[llength $pending]} {
        lassign [lindex $pending 0] net level
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                incr srams
                continue
            }
            if {[string match SDF* $master] || [string match DFF* $master]} {
                incr flops
                continue
            }
            set output NULL
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} {
                    set output [$candidate getNet]
                }
            }
            set loads 0
            if {$output ne "NULL"} {
                foreach load [$output getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                    }
                }
                incr loads [llength [$output getBTerms]]
            }
            if {$loads == 0} {
                dict incr census "$clock dummy $master"
                continue
            }
            if {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                dict incr census "$clock gate [expr {$level + 1}] $master"
            } elseif {[regexp {^(BUF|HB)} $master]} {
                dict incr census "$clock buffer [expr {$level + 1}] $master"
            } else {
                continue
            }
            lappend pending [list $output [expr {$level + 1}]]
        }
    }
    puts "clock_network: $clock reaches $flops flops and $srams SRAM clock pins"
}

# Print the census by clock, kind, level and cell
set rows {}
dict for {key count} $census {
    lappend rows [concat $key $count]
}
foreach kind {buffer gate dummy} {
    set total 0
    set area 0.0
    foreach row [lsort -dictionary $rows] {
        if {[lindex $row 1] ne $kind} {
            continue
        }
        if {$kind eq "dummy"} {
            lassign $row clock - master count
            set level -
        } else {
            lassign $row clock - level master count
        }
        set master_area [expr {[[[ord::get_db] findMaster $master] getWidth] * [[[ord::get_db] findMaster $master] getHeight] \
            / double([$block getDbUnitsPerMicron] ** 2)}]
        set area [expr {$area + $count * $master_area}]
        incr total $count
        puts [format "clock_network: %-8s %-7s level %-2s %-24s %5d" $clock $kind $level $master $count]
    }
    puts [format "clock_network: %d %ss, %.1f um2" $total $kind $area]
}

# Hold buffers
set hold 0
foreach inst [$block getInsts] {
    if {[regexp {(^|/)(hold\d+|eco_hold_\d+_\d+)$} [$inst getName]]} {
        incr hold
    }
}
puts "clock_network: $hold hold buffers"

# Power by group, and leakage by threshold voltage
report_power
set leakage {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(\w+)$} $cell -> flavour]} {
        set flavour macro
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leak total
    dict set leakage $flavour [expr {[dict exists $leakage $flavour] ? [dict get $leakage $flavour] + $leak : $leak}]
}
dict for {flavour watts} $leakage {
    puts [format "clock_network: leakage %-5s %.3f mW" $flavour [expr {$watts * 1e3}]]
}
