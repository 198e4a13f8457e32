# Floorplan and scan check

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "check_floorplan: FAIL $message"
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Read the flow settings
set settings {}
set channel [open $::env(CHECK_SETTINGS)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
puts "check_floorplan: settings from $::env(CHECK_SETTINGS)"
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 TARGET_UTILIZATION 52 OUTLINE_RATIO 1.3} {
    if {![dict exists $settings $name]} {
        fail "setting $name is missing"
    } elseif {[dict get $settings $name] ne $expected} {
        fail "setting $name is [dict get $settings $name], not $expected"
    }
}

# Utilization at the floorplan, after the scan swap
# The floorplan database is read beside the placed one.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(RESULTS_DIR)/2_1_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set unscanned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match DFF* [$master getName]]} {
        incr unscanned
    }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
puts [format "check_floorplan: utilization at floorplan %.2f%%, %d flops without scan" $utilization $unscanned]
if {abs($utilization - 52.0) > 1.0} {
    fail [format "utilization at floorplan is %.2f%%, not 52%% within one point" $utilization]
}
if {$unscanned} {
    fail "$unscanned flops have no scan twin at the floorplan"
}

# Outline
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "check_floorplan: die %.2f x %.2f um, ratio %.3f:1" [microns [$die dx]] [microns [$die dy]] $ratio]
if {abs($ratio - 1.3) > 0.01} {
    fail [format "outline ratio is %.3f:1, not 1.3:1" $ratio]
}

# Macros by name, position and orientation
# Names keep the netlist's escapes, which the match ignores.
proc find_macro {block fragment} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string first $fragment [string map {\\ ""} [$inst getName]]] >= 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] macros match $fragment"
        return NULL
    }
    return [lindex $found 0]
}

set tolerance [expr {round(0.1 * $dbu)}]
set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set previous -1
for {set tile 0} {$tile < 8} {incr tile} {
    set inst [find_macro $block "g_tile\[$tile\]"]
    if {$inst eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    if {$tile < 4} {
        set edge [expr {[$core yMax] - [$box yMax]}]
        set expected R0
        set side north
    } else {
        set edge [expr {[$box yMin] - [$core yMin]}]
        set expected MX
        set side south
    }
    puts [format "check_floorplan: tile %d %s at (%.2f, %.2f), %.3f um from the %s edge" $tile [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns $edge] $side]
    if {$edge < 0 || $edge > $tolerance} {
        fail "tile $tile is not flush with the $side core edge"
    }
    if {[$inst getOrient] ne $expected} {
        fail "tile $tile is [$inst getOrient], not $expected"
    }
    if {$tile % 4 == 0} {
        set previous -1
    }
    if {[$box xMin] <= $previous} {
        fail "tile $tile is not east of tile [expr {$tile - 1}]"
    }
    set previous [$box xMin]
}
foreach bank {0 1} {
    set inst [find_macro $block "g_sta\[$bank\]"]
    if {$inst eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set edge [expr {[$core xMax] - [$box xMax]}]
    puts [format "check_floorplan: station bank %d %s at (%.2f, %.2f), %.3f um from the east edge" $bank [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns $edge]]
    if {$edge < 0 || $edge > $tolerance} {
        fail "station bank $bank is not flush with the east core edge"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "station bank $bank is [$inst getOrient], so its pins do not face west"
    }
}

# Keep-outs around the macros
# No row may enter a macro's halo, and a soft blockage in front of its pins
# must hold the hold buffers of every input.
set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set span [$row getBBox]
        if {[$span xMin] < $x1 && $x0 < [$span xMax] && [$span yMin] < $y1 && $y0 < [$span yMax]} {
            fail "row [$row getName] enters the halo of [$inst getName]"
            break
        }
    }
    set guarded 0
    foreach blockage [$block getBlockages] {
        set zone [$blockage getBBox]
        if {[$blockage isSoft] && [$zone xMax] <= [$box xMin] && [$zone xMax] >= $x0 - $tolerance
            && [$zone yMin] <= [$box yMin] && [$zone yMax] >= [$box yMax]} {
            set guarded [expr {max($guarded, [$zone xMax] - [$zone xMin])}]
        }
    }
    set needed [expr {$inputs * [dict get $settings HOLD_BUFFERS_PER_PIN] * $buffer_area / [$box getDY]}]
    if {$guarded < $needed} {
        fail [format "%s has %.2f um of soft blockage in front of its pins, where its hold buffers need %.2f" \
            [$inst getName] [microns $guarded] [microns $needed]]
    }
}

# Pin sides and layers
set width [$die xMax]
set height [$die yMax]
set sides {
    {qry_* east upper} {rsp_* east upper}
    {cmp_* east lower}
    {s_axi_* north any} {ms_tick north any}
    {rst_* west any} {scan_* west any} {test_mode west any}
}
set bottom_layer [[ord::get_db_tech] findLayer [dict get $settings MIN_ROUTING_LAYER]]
set top_layer [[ord::get_db_tech] findLayer [dict get $settings MAX_ROUTING_LAYER]]
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "pin $name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getRoutingLevel]
    if {$layer < [$bottom_layer getRoutingLevel] || $layer > [$top_layer getRoutingLevel]} {
        fail "pin $name is on routing level $layer, outside the signal layers"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$x <= $tolerance ? "west" : $x >= $width - $tolerance ? "east" : $y >= $height - $tolerance ? "north" : $y <= $tolerance ? "south" : "inside"}]
    incr checked
    if {$name in {clk_core clk_cfg}} {
        if {$x > 10 * $dbu || $y > 10 * $dbu} {
            fail [format "clock pin %s at (%.1f, %.1f) is not at the southwest corner" $name [microns $x] [microns $y]]
        }
        continue
    }
    set rule ""
    foreach entry $sides {
        if {[string match [lindex $entry 0] $name]} {
            set rule $entry
            break
        }
    }
    if {$rule eq ""} {
        fail "pin $name has no side"
        continue
    }
    lassign $rule pattern side half
    if {$edge ne $side} {
        fail "pin $name is on the $edge edge, not the $side edge"
    } elseif {($half eq "upper" && $y < $height / 2) || ($half eq "lower" && $y > $height / 2)} {
        fail "pin $name is not on the $half half of the $side edge"
    }
}
puts "check_floorplan: $checked signal pins checked"

# Supply mesh on M8 and M9 over the whole block
foreach net {VDD VSS} {
    set found {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                set layer [[$shape getTechLayer] getName]
                dict lappend found $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach {layer axis} {M8 1 M9 0} {
        if {![dict exists $found $layer]} {
            fail "$net has no straps on $layer"
            continue
        }
        set centres [lsort -integer [lmap shape [dict get $found $layer] {expr {([lindex $shape $axis] + [lindex $shape [expr {$axis + 2}]]) / 2}}]]
        set extent [expr {$axis ? [$die yMax] : [$die xMax]}]
        set gap [expr {max([lindex $centres 0], $extent - [lindex $centres end])}]
        for {set index 1} {$index < [llength $centres]} {incr index} {
            set gap [expr {max($gap, [lindex $centres $index] - [lindex $centres [expr {$index - 1}]])}]
        }
        puts [format "check_floorplan: %s on %s, %d straps, widest gap %.1f um" $net $layer [llength $centres] [microns $gap]]
        if {$gap > 25 * $dbu} {
            fail [format "%s straps on %s leave a gap of %.1f um" $net $layer [microns $gap]]
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        fail "signal net [$net getName] has special wiring"
        break
    }
}

# Scan chains
# Each chain is traced from scan_in through buffers, SI and QN to scan_out.
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return open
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
            return undriven
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm A]
        } else {
            return "[$inst getName]"
        }
    }
}

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$output getNet]]
            }
        }
    }
    return $found
}

proc fed_by_port {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
            return [expr {$input ne "NULL" && [fed_by_port $input]}]
        }
    }
    return 0
}

proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
                return 1
            }
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain < 7 ? "clk_core" : "clk_cfg"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last NULL
    while {$net ne "NULL"} {
        set next [scan_loads $net]
        if {[llength $next] > 1} {
            fail "chain $chain forks after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
            break
        }
        if {![llength $next]} {
            break
        }
        set last [lindex $next 0]
        incr length
        dict set domains [clock_port [$last findITerm CLK]] 1
        set net [[$last findITerm QN] getNet]
        if {$length > $scan_flops} {
            fail "chain $chain loops"
            break
        }
    }
    incr stitched $length
    puts "check_floorplan: chain $chain, $length flops on [dict keys $domains]"
    if {!$length} {
        fail "chain $chain is empty"
        continue
    }
    if {[dict keys $domains] ne [list $expected]} {
        fail "chain $chain has flops on [dict keys $domains], not $expected alone"
    }
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
        fail "chain $chain does not end on scan_out\[$chain\]"
    }
    set data [[$last findITerm D] getNet]
    if {$data ne "NULL" && [fed_by_port $data]} {
        fail "chain $chain ends on [$last getName], which a port feeds directly"
    }
}
if {$stitched != $scan_flops} {
    fail "the chains hold $stitched of $scan_flops scan flops"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: all floorplan and scan targets met"
