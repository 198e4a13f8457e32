# Leakage swap on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed block and its constraints
set source_db $::env(LEAKAGE_SOURCE)
puts "leakage_swap: reading $source_db"
read_db $source_db
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep an untouched copy for the result
# Extraction drops the router's patches from the block it runs on, so the
# swaps are applied at the end to a second copy of the source that nothing
# has extracted.
set copy [odb::dbDatabase_create]
odb::read_db $copy $source_db

# Extract the routed wiring and read it at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/leakage_swap.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# Sort the standard cells
# Fill, tap and decap cells and the SRAM macros are left out. Every cell on
# a CLOCK net is kept, and so is every cell reached from the clock ports
# through buffers, inverters and clock gates.
set flavours {SL L R}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName]]} {
        dict set logic [$inst getName] $inst
    }
}

set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}
set queue {}
foreach port {clk_core clk_cfg} {
    lappend queue [[$block findBTerm $port] getNet]
}
set visited {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set clock_cells [$inst getName] 1
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
puts "leakage_swap: [dict size $logic] standard cells, [dict size $clock_cells] of them on the clock network kept as they are"

# Find each SLVT cell's twins
# A twin has the same name but for the flavour suffix, and the same size.
set db [ord::get_db]
set twins {}
set original {}
dict for {name inst} $logic {
    set master [$inst getMaster]
    if {[dict exists $clock_cells $name] || ![string match *_ASAP7_75t_SL [$master getName]]} {
        continue
    }
    set masters [dict create SL $master]
    foreach flavour {L R} {
        set twin [$db findMaster [regsub {_SL$} [$master getName] _$flavour]]
        if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth] && [$twin getHeight] == [$master getHeight]
            && [llength [get_lib_cells -quiet */[$twin getName]]]} {
            dict set masters $flavour $twin
        }
    }
    if {[dict size $masters] > 1} {
        dict set twins $name $masters
        dict set original $name [$master getName]
    }
}
puts "leakage_swap: [dict size $twins] SLVT cells have an LVT or RVT twin"

# Report slack, flavours and leakage
# Leakage is read at the slow corner, the only setup corner loaded.
set slow_scene [sta::find_scene slow]
proc flavour_of {inst} {
    regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour
    return $flavour
}
proc report_state {label} {
    global logic slow_scene flavours
    puts [format "leakage_swap: %s, slow setup worst %.1f ps total %.1f ps, fast hold worst %.1f ps, slow hold worst %.1f ps" $label \
        [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
        [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
    set counts {SL 0 L 0 R 0}
    set leakage {SL 0.0 L 0.0 R 0.0}
    dict for {name inst} $logic {
        set flavour [flavour_of $inst]
        dict incr counts $flavour
        set power [sta::instance_power [sta::find_instance $name] $slow_scene]
        dict set leakage $flavour [expr {[dict get $leakage $flavour] + [lindex $power 2]}]
    }
    set total_count [tcl::mathop::+ {*}[dict values $counts]]
    set total_leakage [tcl::mathop::+ {*}[dict values $leakage]]
    foreach flavour $flavours {
        puts [format "leakage_swap: %s, %-2s %6d cells (%5.2f%%), leakage %8.1f uW at the slow corner" $label $flavour \
            [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total_count}] \
            [expr {1e6 * [dict get $leakage $flavour]}]]
    }
    puts [format "leakage_swap: %s, all %6d cells, leakage %8.1f uW at the slow corner" $label $total_count [expr {1e6 * $total_leakage}]]
}

# Count slew and load misses
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Note the limits before the swap
set margin $::env(LEAKAGE_SETUP_MARGIN_PS)
report_state before
set setup_before [sta::worst_slack -max -scene slow]
set setup_floor [expr {min($margin, $setup_before)}]
set hold_before [dict create]
foreach corner $::env(CORNERS) {
    dict set hold_before $corner [sta::worst_slack -min -scene $corner]
}
set misses_before [electrical_misses]
puts [format "leakage_swap: slow setup must stay at or above %.1f ps, hold at each corner no worse than before, %d slew and load misses at most" \
    $setup_floor $misses_before]

# Note every hold endpoint below the guard
# The flow's constraints time both modes at once, so the worst hold slack
# of that timing can hide a loss on a shift path. Every endpoint within
# 10 ps of the corner's worst is therefore held to its own slack, which
# covers the worst of each mode at both corners on release 1.0.
set hold_guards [dict create]
set hold_endpoints [dict create]
foreach corner $::env(CORNERS) {
    dict set hold_guards $corner [expr {[dict get $hold_before $corner] + 10.0}]
    dict set hold_endpoints $corner {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max [dict get $hold_guards $corner] -group_path_count 100000 -endpoint_path_count 1] {
        dict set hold_endpoints $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    puts [format "leakage_swap: %s, %d hold endpoints at or under %.1f ps" $corner \
        [dict size [dict get $hold_endpoints $corner]] [dict get $hold_guards $corner]]
}

# Count hold paths under the guard that lost slack
# The cells of the pass on their nets are returned with the count. Paths are
# read before the next search, which frees them.
proc hold_losses {changed} {
    global hold_guards hold_endpoints
    set count 0
    set found {}
    foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max [dict get $hold_guards $corner] -group_path_count 100000 -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {![dict exists $hold_endpoints $corner $endpoint]
                || [get_property $path slack] < [dict get $hold_endpoints $corner $endpoint] - 0.005} {
                incr count
                set found [dict merge $found [cells_on_path $path $changed 1]]
            }
        }
    }
    return [list $count $found]
}

proc limits_hold {} {
    global setup_floor hold_before misses_before
    if {[sta::worst_slack -max -scene slow] < $setup_floor} {
        return 0
    }
    dict for {corner hold} $hold_before {
        if {[sta::worst_slack -min -scene $corner] < $hold - 0.005} {
            return 0
        }
    }
    if {[lindex [hold_losses {}] 0]} {
        return 0
    }
    return [expr {[electrical_misses] <= $misses_before}]
}

# Worst setup slack through a cell's outputs
proc cell_slack {name inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [sta::find_pin $name/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells of the pass on a path, or on the nets along it
proc cells_on_path {path changed with_nets} {
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set insts [list [$iterm getInst]]
        if {$with_nets && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                lappend insts [$other getInst]
            }
        }
        foreach inst $insts {
            if {[dict exists $changed [$inst getName]]} {
                dict set found [$inst getName] $inst
            }
        }
    }
    return $found
}

# Cells of the pass on nets that miss a slew or load limit
proc cells_on_misses {changed} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -max_count 100000
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {![string match "*(VIOLATED)*" $line]} {
            continue
        }
        regexp {^\s*(\S+)} $line -> name
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq "" || [catch {sta::sta_to_db_pin $pin} iterm]} {
            continue
        }
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[dict exists $changed [[$other getInst] getName]]} {
                dict set found [[$other getInst] getName] [$other getInst]
            }
        }
    }
    return $found
}

# Swap in passes
# Each pass moves the cells whose setup slack exceeds the margin by at least
# the pass's amount to the given flavour, then times again and puts back the
# master held before the pass on every cell of the pass that lies on a path
# below the margin, on a net of a hold path that lost slack, or on a net
# that misses a slew or load limit. A pass whose limits still fail after
# twelve rounds is undone whole. RVT goes first where the excess is large,
# because it saves the most leakage but costs about 2.5 times the delay of
# an LVT step at the slow corner.
set rank {SL 0 L 1 R 2}
set passes {{R 300} {L 100} {R 150} {L 30} {R 60} {L 0}}
foreach pass $passes {
    lassign $pass flavour excess
    set changed {}
    dict for {name masters} $twins {
        set inst [dict get $logic $name]
        if {![dict exists $masters $flavour] || [dict get $rank [flavour_of $inst]] >= [dict get $rank $flavour]} {
            continue
        }
        if {[cell_slack $name $inst] - $margin >= $excess} {
            dict set changed $name [list $inst [$inst getMaster]]
        }
    }
    dict for {name entry} $changed {
        [lindex $entry 0] swapMaster [dict get $twins $name $flavour]
    }
    set swapped [dict size $changed]
    set reverted 0
    for {set round 0} {$round < 12 && ![limits_hold]} {incr round} {
        set back {}
        foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
            set back [dict merge $back [cells_on_path $path $changed 0]]
        }
        set back [dict merge $back [lindex [hold_losses $changed] 1]]
        if {[electrical_misses] > $misses_before} {
            set back [dict merge $back [cells_on_misses $changed]]
        }
        if {![dict size $back]} {
            break
        }
        dict for {name inst} $back {
            $inst swapMaster [lindex [dict get $changed $name] 1]
            dict unset changed $name
        }
        incr reverted [dict size $back]
    }
    if {![limits_hold]} {
        puts "leakage_swap: pass $flavour at $excess ps misses the limits after $round rounds, undone"
        dict for {name entry} $changed {
            [lindex $entry 0] swapMaster [lindex $entry 1]
        }
        incr reverted [dict size $changed]
    }
    puts [format "leakage_swap: pass %s at %d ps over the margin, %d cells swapped, %d put back, slow setup worst %.1f ps, fast hold worst %.1f ps" \
        $flavour $excess $swapped $reverted [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
}

# Check the limits
report_state after
if {![limits_hold]} {
    error "leakage_swap: the limits are not held after the swap"
}
set moved {SL 0 L 0 R 0}
set final {}
dict for {name master} $original {
    set now [[[dict get $logic $name] getMaster] getName]
    if {$now ne $master} {
        dict set final $name $now
        dict incr moved [flavour_of [dict get $logic $name]]
    }
}
puts "leakage_swap: [dict get $moved L] cells swapped to LVT, [dict get $moved R] to RVT"

# Apply the swaps to the untouched copy and write it
set copy_block [[$copy getChip] getBlock]
dict for {name master} $final {
    set inst [$copy_block findInst $name]
    if {$inst eq "NULL" || ![$inst swapMaster [$copy findMaster $master]]} {
        error "leakage_swap: $name could not take $master in the written block"
    }
}
odb::write_db $copy $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
puts "leakage_swap: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
