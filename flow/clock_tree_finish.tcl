# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register leaves below a clock net
# A leaf is a net that a tree buffer drives and that clocks flops. The walk
# stops at clock gates, so the leaves found carry the ungated clock.
proc register_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match SDFH* [$master getName]]} {
                incr flops
            } elseif {[string match BUF* [$master getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
        if {$flops && $net ne $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Hang each SRAM clock pin on the register tree
# A buffer of the tree's kind beside the SRAM's clock pin is fed from the
# net two levels above the nearest register leaf, so the SRAM is clocked
# about one buffer delay ahead of its registers. Its inputs need 50 ps of
# hold, while its read and write paths have several hundred picoseconds of
# setup slack. The net's name differs from the buffer's, because
# parasitics files name a net's inner nodes NET:N, which would read as a
# pin of the buffer.
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry name root
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set nearest NULL
    set distance 0
    foreach leaf [register_leaves [$block findNet $root]] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] driver_x driver_y
                set span [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$nearest eq "NULL" || $span < $distance} {
                    set nearest [$iterm getInst]
                    set distance $span
                }
            }
        }
    }
    if {$nearest eq "NULL"} {
        error "clock_tree_finish: no register leaf of $root found for $name"
    }
    set feed [[$nearest findITerm A] getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set feed [[[$iterm getInst] findITerm A] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] clock_sram_$index]
    set net [odb::dbNet_create $block clock_sram_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {$x - round(2 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    puts "clock_tree_finish: $name fed from [$feed getName] by clock_sram_$index"
    incr index
}

# Buffer each clock port
# The port's driver would otherwise drive the long wire from the southwest
# corner to the first tree buffer. The buffers above were added through the
# database, so the parasitics are estimated again before the resizer runs.
estimate_parasitics -placement
foreach clock {clk_core clk_cfg} {
    set port [$block findBTerm $clock]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set place_x [expr {double([$port_box xMin]) / $dbu}]
    set place_y [expr {double([[$block getCoreArea] yMin]) / $dbu + 1.0}]
    insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(CLOCK_PORT_CELL) -location [list $place_x $place_y] \
        -buffer_name clock_port_$clock -net_name clock_port_$clock
}
global_connect

# Time the tree against the constraints
# Port budgets refer to the mean register arrival once the tree is built, so
# the constraints are read again now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size the leaf buffers to their load
# The tree builder puts its characterization buffer, the largest of the
# list, at every level, so a leaf buffer drives about seven flops with a
# sixteen-times cell. Each buffer that drives no other tree buffer takes the
# smallest size of the list whose slew at its loads stays within the target
# at the slow corner. Buffers that drive tree buffers keep their size.
set sizes $::env(CTS_BUF_LIST)
set slew_target $::env(CLOCK_LEAF_SLEW_PS)
set resized {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [lsearch -exact $sizes [[$inst getMaster] getName]] < 0} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set trunk 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set trunk 1
        }
    }
    if {$trunk} {
        continue
    }
    set pins [get_pins -of_objects [get_nets [$output getName]]]
    set loads [lmap pin $pins {expr {[get_property $pin direction] eq "input" ? $pin : [continue]}}]
    set driver [get_cells -of_objects [lmap pin $pins {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]]
    set original [[$inst getMaster] getName]
    foreach size $sizes {
        replace_cell $driver $size
        set worst [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
        if {$worst <= $slew_target} {
            break
        }
    }
    dict incr resized "$original to [[$inst getMaster] getName]"
}
dict for {change count} $resized {
    puts "clock_tree_finish: $count leaf buffers $change"
}
estimate_parasitics -placement

# Delay the early leaves of each clock
# The tree builder balances gated branches against free ones only coarsely,
# so a leaf whose registers arrive more than the window ahead of the clock's
# latest register gets the smallest tree buffer in front of its driver.
# The SRAMs, which are clocked early on purpose, are left out.
proc leaf_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
            continue
        }
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        dict lappend arrivals [get_full_name $driver] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

set window $::env(CLOCK_LEAF_WINDOW_PS)
set tree_cell [lindex $::env(CTS_BUF_LIST) 0]
foreach clock {clk_core clk_cfg} {
    set added 0
    set arrivals [leaf_arrivals $clock]
    set latest [tcl::mathfunc::max {*}[concat {*}[dict values $arrivals]]]
    for {set pass 0} {$pass < 3} {incr pass} {
        set early {}
        dict for {driver times} $arrivals {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            if {$mean < $latest - $window} {
                lappend early $driver
            }
        }
        if {![llength $early]} {
            break
        }
        foreach driver $early {
            set inst [get_cells -of_objects [get_pins $driver]]
            set input [get_pins -of_objects $inst -filter "lib_pin_name==A || lib_pin_name==CLK"]
            lassign [[sta::sta_to_db_inst $inst] getLocation] x y
            insert_buffer -net [get_full_name [get_nets -of_objects $input]] -load_pins $input -buffer_cell $tree_cell \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_trim_${clock}_$added -net_name clock_trim_${clock}_$added
            incr added
        }
        estimate_parasitics -placement
        set arrivals [leaf_arrivals $clock]
    }
    puts [format "clock_tree_finish: %d buffers put in front of early %s leaves, latest sink %.1f ps" $added $clock $latest]
}

# Delay the earlier clock's root to the later clock's mean arrival
# The two clocks share one source, so every path between them sees the
# difference of their insertion delays as skew. The smallest tree buffer,
# the size of most leaf buffers after sizing, goes next to the clock port, so
# the difference tracks across corners.
set core_arrival [mean_clock_arrival clk_core slow]
set cfg_arrival [mean_clock_arrival clk_cfg slow]
puts [format "clock_tree_finish: mean arrival at slow, clk_core %.1f ps, clk_cfg %.1f ps" $core_arrival $cfg_arrival]
set early [expr {$core_arrival < $cfg_arrival ? "clk_core" : "clk_cfg"}]
set late [expr {$early eq "clk_core" ? "clk_cfg" : "clk_core"}]
set port [$block findBTerm $early]
set port_box [[lindex [$port getBPins] 0] getBBox]
set place_x [expr {double([$port_box xMin]) / $dbu}]
set place_y [expr {double([[$block getCoreArea] yMin]) / $dbu + 1.0}]
set gap [expr {abs($core_arrival - $cfg_arrival)}]
set step 15.0
set added 0
while {$gap > $step / 2 && $added < 40} {
    insert_buffer -net [[$port getNet] getName] -buffer_cell $tree_cell -location [list $place_x $place_y] \
        -buffer_name clock_balance_${early}_$added -net_name clock_balance_${early}_$added
    incr added
    estimate_parasitics -placement
    set previous $gap
    set gap [expr {[mean_clock_arrival $late slow] - [mean_clock_arrival $early slow]}]
    set step [expr {max(1.0, $previous - $gap)}]
}
puts [format "clock_tree_finish: %s delayed by %d buffers, mean arrivals now %.1f ps apart at slow" $early $added $gap]

# Order the scan chains by clock leaf
# The chains were stitched by location before the tree existed, so a chain
# changed leaf at most of its flops, and every such step is a hold path
# between two leaves that repair pads with buffers.
source $::env(FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

# Repair slew, load and fanout on the data nets
# The clock gates copied before the tree joined their test enable's nets
# after placement had repaired those nets, which left the gates' SE pins
# over the slew limit in the first full pass.
repair_design_helper

# Repair setup, then hold, at both corners
# Delay cells named in HOLD_DELAY_CELLS are allowed for the hold repair
# alone. The platform bars them everywhere for their pin access.
repair_timing_helper -setup
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing_helper -hold
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
    set_dont_use $::env(HOLD_DELAY_CELLS)
}

# Legalize the new and resized cells
detailed_placement
check_placement -verbose

# Report the tree
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast
