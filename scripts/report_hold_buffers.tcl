# Hold buffer census

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "report_hold_buffers: FAIL $message"
    exit 1
}

proc note {message} {
    puts "report_hold_buffers: $message"
}

set database [setting NOTES_DB build/flow/results/asap7/agave_rce/eco/6_final.odb]
set parasitics [setting NOTES_SPEF build/flow/results/asap7/agave_rce/eco/6_final.spef]
set out [setting NOTES_OUT build/notes]
set stages [setting NOTES_STAGES "clock_tree build/flow/results/asap7/agave_rce/base/4_cts.odb global_route build/flow/results/asap7/agave_rce/base/5_1_grt.odb route build/flow/results/asap7/agave_rce/base/6_final.odb"]
set platform build/platform/asap7
foreach path [list $database $parasitics] {
    if {![file exists $path]} {
        fail "$path not found"
    }
}
file mkdir $out

source scripts/timing_setup.tcl
set margin [flow_hold_margin]

# Name the hold buffers of each stage
# The resizer names every hold buffer hold<N>, numbered on from the stages
# before, and the ECO's own pass names its buffers eco_hold_<round>_<N>.
# Nothing in the database says which repair made a cell, so the stage is
# found by looking for the name in each stage's saved database, and a buffer
# in none of them is the ECO's once the routed stage has been read.
proc is_hold_name {name} {
    return [regexp {(^|/)(hold\d+|eco_hold_\d+_\d+)$} $name]
}
set first_stage {}

# List each stage's cells in a session of its own
# A second database read into this session and dropped again once crashed
# it later on, so the stages are kept apart.
set lister $out/hold_buffer_names.tcl
set channel [open $lister w]
puts $channel {
    read_db $::env(HOLD_STAGE_DB)
    foreach inst [[ord::get_db_block] getInsts] {
        puts "name [$inst getName]"
    }
}
close $channel
set later "a later stage"
foreach {stage path} $stages {
    if {![file exists $path]} {
        note "no database of stage $stage at $path, so its buffers are not told apart"
        continue
    }
    if {$stage eq "route"} {
        set later ECO
    }
    set ::env(HOLD_STAGE_DB) $path
    set count 0
    foreach line [split [exec openroad -exit -no_splash -threads 1 $lister] \n] {
        if {[regexp {^name (.*)$} $line -> name] && [is_hold_name $name] && ![dict exists $first_stage $name]} {
            dict set first_stage $name $stage
            incr count
        }
    }
    note "$count hold buffers first seen in the $stage database $path"
}

# Read both corners
# Hold is judged at FF and the setup room for useful skew at SS. The clock
# gate condition is removed from the sequential libraries as sign-off does.
suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
    foreach library [corner_libraries $platform $out $corner] {
        read_liberty -corner $corner $library
    }
}
note "reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the hold buffers
# They are kept under the timer's names, which have no escapes.
set hold_buffers {}
set stage_count {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_hold_name $name]} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : $later}]
    dict incr stage_count $stage
    dict set hold_buffers [string map {\\ {}} $name] [dict create master [[$inst getMaster] getName] area $area stage $stage \
        db_name $name]
}
if {![dict size $hold_buffers]} {
    fail "no hold buffers (hold<N> or eco_hold_<round>_<N>) in $database"
}
set masters {}
dict for {name buffer} $hold_buffers {
    dict incr masters [dict get $buffer master]
}
note "[dict size $hold_buffers] hold buffers: [join [lmap {stage count} $stage_count { list $count $stage }] {, }]; masters [join [lmap {master count} $masters { list $count $master }] {, }]"

# Read the parasitics and constraints
note "reading parasitics $parasitics and constraints/agave_rce_func.sdc"
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $parasitics] 1]
foreach corner {SS FF} {
    read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
source constraints/agave_rce_func.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    read_spef -corner $corner $parasitics
}
sta::set_path_divider /

# Check that the parasitics belong to this layout
# A driver may lack parasitics only where its net has no wiring.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set bare {}
foreach line [lrange [split $text \n] 1 end] {
    dict set bare [string map {\\ {}} [string trim $line]] 1
}
set missing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $bare [string map {\\ {}} [$iterm getName]]]} {
            incr missing
        }
    }
}
if {$missing} {
    fail "$missing routed nets have no parasitics in $parasitics, which does not belong to $database"
}

# Copy the worst hold path of every endpoint at FF
# The timer frees its paths on later queries, so each is copied out first.
proc record {path_end} {
    set points {}
    foreach point [get_property $path_end points] {
        lappend points [list [get_property $point pin] [get_property $point arrival]]
    }
    set capture_pins [expr {[$path_end target_clk_path] eq "NULL" ? {} : [[$path_end target_clk_path] pins]}]
    return [dict create start [get_property $path_end startpoint] end [get_property $path_end endpoint] \
        slack [sta::time_sta_ui [$path_end slack]] check [sta::time_sta_ui [$path_end margin]] \
        capture [sta::time_sta_ui [$path_end target_clk_delay]] points $points capture_pins $capture_pins \
        launch_pins [[$path_end path] pins]]
}
note "finding the worst hold path of every endpoint at FF"
set paths [lmap path_end [find_timing_paths -path_delay min -scenes FF -group_path_count 1000000 -endpoint_path_count 1] {
    record $path_end
}]
note "[llength $paths] endpoints timed"

# Tie each hold buffer to the tightest path that passes it
# Most buffers lie on some endpoint's worst path. The others are traced on
# their own.
set protected {}
set index 0
foreach path $paths {
    foreach point [dict get $path points] {
        set pin [lindex $point 0]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $hold_buffers $cell]} {
            if {![dict exists $protected $cell]
                || [dict get $path slack] < [dict get [lindex $paths [dict get $protected $cell]] slack]} {
                dict set protected $cell $index
            }
        }
    }
    incr index
}
set traced 0
dict for {name buffer} $hold_buffers {
    if {[dict exists $protected $name]} {
        continue
    }
    set pin [get_pins [dict get $buffer db_name]/Y]
    set path_end [lindex [find_timing_paths -path_delay min -scenes FF -through $pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
        fail "no timed path passes the hold buffer $name"
    }
    lappend paths [record $path_end]
    dict set protected $name [expr {[llength $paths] - 1}]
    incr traced
}
note "[expr {[dict size $hold_buffers] - $traced}] hold buffers lie on an endpoint's worst path, $traced more traced through their output"

# Sort each protected endpoint into a group
proc group_of {pin} {
    if {[$pin is_top_level_port]} {
        return output
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match fakeram* $master]} {
        return sram
    }
    if {[string match SDF* $master] && $port eq "SI"} {
        return scan
    }
    if {[string match SDF* $master] || [string match DFF* $master]} {
        return [expr {$port eq "D" ? "data" : "other"}]
    }
    return other
}

proc clock_net {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set inst [get_cells -of_objects $pin]
    foreach candidate [get_pins -of_objects $inst] {
        if {[get_property $candidate is_register_clock]} {
            return [get_full_name [get_nets -of_objects $candidate]]
        }
    }
    return ""
}

proc clock_gates {pins} {
    set gates {}
    foreach pin $pins {
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"
            && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend gates [get_full_name [get_cells -of_objects $pin]]
        }
    }
    return $gates
}

# Measure what each protected path needs
# The need is what the hold check would lack under the flow's margin without
# the path's hold buffers. Skew is the capture clock's arrival less the
# launch clock's, which the buffers make up for.
set endpoints {}
dict for {name index} $protected {
    set path [lindex $paths $index]
    set end [dict get $path end]
    set key $index
    if {[dict exists $endpoints $key]} {
        set endpoint [dict get $endpoints $key]
        dict lappend endpoint buffers $name
        dict set endpoints $key $endpoint
        continue
    }
    set start [dict get $path start]
    set buffer_delay 0.0
    set previous ""
    set on_path {}
    foreach point [dict get $path points] {
        lassign $point pin time
        if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"
            && [dict exists $hold_buffers [get_full_name [get_cells -of_objects $pin]]]} {
            set buffer_delay [expr {$buffer_delay + $time - $previous}]
            lappend on_path [get_full_name [get_cells -of_objects $pin]]
        }
        set previous $time
    }
    set launch_clock_net [clock_net $start]
    set capture_clock_net [clock_net $end]
    if {[$start is_top_level_port]} {
        set launch 0.0
        set skew ""
        set start_kind input
    } else {
        set launch_pin [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock==1"] 0]
        set launch [get_property $launch_pin arrival_min_rise]
        set skew [expr {[dict get $path capture] - $launch}]
        set start_kind [expr {[string match fakeram* [get_property [get_cells -of_objects $start] ref_name]] ? "sram" : "register"}]
    }
    set need [expr {$buffer_delay - ([dict get $path slack] - $margin)}]
    dict set endpoints $key [dict create name [get_full_name $end] group [group_of $end] start [get_full_name $start] start_kind $start_kind \
        slack [dict get $path slack] check [dict get $path check] skew $skew need $need buffer_delay $buffer_delay \
        on_path $on_path buffers [list $name] same_leaf [expr {$launch_clock_net ne "" && $launch_clock_net eq $capture_clock_net}] \
        gate_change [expr {[lsort [clock_gates [dict get $path launch_pins]]] ne [lsort [clock_gates [dict get $path capture_pins]]]}] \
        end_pin $end]
}

# Add the setup room at SS and the hold room after each endpoint's register
# A register clocked earlier to spare a hold buffer loses that much setup at
# its inputs and hold at its outputs.
dict for {key endpoint} $endpoints {
    set end [dict get $endpoint end_pin]
    if {[$end is_top_level_port]} {
        dict set endpoints $key setup_room ""
        dict set endpoints $key hold_after ""
        continue
    }
    set inst [get_cells -of_objects $end]
    set setup_room 1e9
    set hold_after 1e9
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $setup_room} {
                set setup_room $slack
            }
        } elseif {$direction eq "output"} {
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && $slack < $hold_after} {
                set hold_after $slack
            }
        }
    }
    dict set endpoints $key setup_room $setup_room
    dict set endpoints $key hold_after $hold_after
}

# Write every protected endpoint
set table $out/hold_buffers.tsv
set channel [open $table w]
puts $channel [join {endpoint group startpoint start_kind buffers path_buffers buffer_delay slack hold_time skew need same_leaf gate_change setup_room hold_after} \t]
dict for {key endpoint} $endpoints {
    dict with endpoint {
        puts $channel [join [list $name $group $start $start_kind [llength $buffers] [llength $on_path] [format %.2f $buffer_delay] \
            [format %.2f $slack] [format %.2f $check] \
            [expr {$skew eq "" ? "" : [format %.2f $skew]}] [format %.2f $need] $same_leaf $gate_change \
            [expr {$setup_room eq "" ? "" : [format %.1f $setup_room]}] [expr {$hold_after eq "" ? "" : [format %.1f $hold_after]}]] \t]
    }
}
close $channel
note "[dict size $endpoints] protected paths listed in $table"

# Summarize each group
proc median {values} {
    set values [lsort -real $values]
    if {![llength $values]} {
        return ""
    }
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc area_of {names} {
    global hold_buffers
    set area 0.0
    foreach name $names {
        set area [expr {$area + [dict get $hold_buffers $name area]}]
    }
    return $area
}

set total_area [area_of [dict keys $hold_buffers]]
note [format "total %d hold buffers, %.2f um2 of placed area" [dict size $hold_buffers] $total_area]
set titles {sram "SRAM inputs" scan "scan shift paths (SI pins)" data "functional D pins of flops" output "output ports" other "other pins"}
note [format "  %-28s %8s %9s %9s %7s %7s %7s %7s %9s %9s" group buffers "area um2" paths "skew" "hold" "need" "excess" "skew>need" "from port"]
dict for {group title} $titles {
    set names {}
    set count 0
    set skews {}
    set checks {}
    set needs {}
    set inputs 0
    set skewed 0
    set excess 0
    dict for {key endpoint} $endpoints {
        if {[dict get $endpoint group] ne $group} {
            continue
        }
        incr count
        lappend names {*}[dict get $endpoint buffers]
        lappend checks [dict get $endpoint check]
        lappend needs [dict get $endpoint need]
        if {[dict get $endpoint need] <= 0} {
            incr excess
        }
        if {[dict get $endpoint skew] ne ""} {
            lappend skews [dict get $endpoint skew]
            if {[dict get $endpoint skew] >= [dict get $endpoint need]} {
                incr skewed
            }
        }
        if {[dict get $endpoint start_kind] eq "input"} {
            incr inputs
        }
    }
    if {!$count} {
        note [format "  %-28s %8d" $title 0]
        continue
    }
    note [format "  %-28s %8d %9.2f %9d %7s %7.1f %7.1f %7d %9d %9d" $title [llength $names] [area_of $names] $count \
        [expr {[llength $skews] ? [format %.1f [median $skews]] : "-"}] [median $checks] [median $needs] $excess $skewed $inputs]
}
note "  (paths: the tightest path through each buffer; skew, hold and need: medians in ps at FF over these paths;"
note "   excess: paths that would keep the margin without their buffers; skew>need: paths whose skew alone exceeds"
note "   the need; from port: paths from an input port)"

# Estimate what other means could recover
# Each estimate stands alone, since they overlap, and none changes the design.
# Excess: on the routed wiring some endpoints keep the margin with fewer of
# their buffers than the repair gave them, most of which it placed with
# estimated wiring.
set excess_names {}
dict for {key endpoint} $endpoints {
    dict with endpoint {
        set spare [expr {$need <= 0 ? $buffer_delay : $buffer_delay - $need}]
        set each [expr {[llength $on_path] ? $buffer_delay / [llength $on_path] : 0.0}]
        if {$each > 0} {
            set removable [expr {min([llength $buffers], int(floor($spare / $each)))}]
            lappend excess_names {*}[lrange $buffers 0 [expr {$removable - 1}]]
        }
    }
}
note [format "estimate, excess: %d buffers could go and every endpoint keep the %s ps margin, %.2f um2" \
    [llength $excess_names] $margin [area_of $excess_names]]

# Useful skew: a register is clocked earlier by the largest need among its
# endpoints, where its inputs keep that much setup room at SS, its outputs
# that much hold room above the margin at FF, and its clock stays no earlier
# than the earliest register of its clock, so that the skew does not grow.
set earliest {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_min_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    if {![dict exists $earliest $clock] || $arrival < [dict get $earliest $clock]} {
        dict set earliest $clock $arrival
    }
}
set registers {}
dict for {key endpoint} $endpoints {
    dict with endpoint {
        if {$setup_room eq "" || $need <= 0} {
            continue
        }
        set inst [get_cells -of_objects $end_pin]
        set name [get_full_name $inst]
        if {![dict exists $registers $name]} {
            set clock_pin [lindex [get_pins -of_objects $inst -filter "is_register_clock==1"] 0]
            set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
            set room [expr {[get_property $clock_pin arrival_min_rise] - [dict get $earliest $clock]}]
            dict set registers $name [dict create need 0.0 names {} setup_room $setup_room hold_after $hold_after \
                clock_room $room]
        }
        set register [dict get $registers $name]
        dict set register need [expr {max([dict get $register need], $need)}]
        dict lappend register names {*}$buffers
        dict set registers $name $register
    }
}
set skew_names {}
set skew_registers 0
dict for {name register} $registers {
    dict with register {
        if {$setup_room >= $need && $hold_after - $margin >= $need && $clock_room >= $need} {
            lappend skew_names {*}$names
            incr skew_registers
        }
    }
}
note [format "estimate, useful skew: %d of %d registers and SRAMs could be clocked earlier by their need, %d buffers, %.2f um2" \
    $skew_registers [dict size $registers] [llength $skew_names] [area_of $skew_names]]

# Scan chain order: a shift hop between flops of one clock leaf needs no
# buffer, so a chain that visits each of its leaves once keeps buffers only
# on the hops where the leaf changes. Hops are counted per chain.
set hops {}
dict for {key endpoint} $endpoints {
    if {[dict get $endpoint group] eq "scan"} {
        dict set hops $key $endpoint
    }
}
set crossing_names {}
set same_leaf_names {}
set crossings 0
dict for {key endpoint} $hops {
    if {[dict get $endpoint same_leaf]} {
        lappend same_leaf_names {*}[dict get $endpoint buffers]
    } else {
        lappend crossing_names {*}[dict get $endpoint buffers]
        incr crossings
    }
}

# Count the clock leaves that each chain visits
proc driver_register {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] ? "port" : ""}]
        }
        set inst [$driver getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm A]
            continue
        }
        return $inst
    }
}
set successor {}
set heads {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set previous [driver_register [$inst findITerm SI]]
    if {$previous eq "port" || $previous eq ""} {
        lappend heads $inst
    } else {
        dict set successor [$previous getName] $inst
    }
}
set leaf_changes_now 0
set leaf_changes_least 0
set chain_count 0
foreach head $heads {
    incr chain_count
    set leaves {}
    set changes 0
    set last ""
    set inst $head
    set length 0
    while {$inst ne ""} {
        incr length
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict set leaves $leaf 1
        if {$last ne "" && $leaf ne $last} {
            incr changes
        }
        set last $leaf
        set inst [expr {[dict exists $successor [$inst getName]] ? [dict get $successor [$inst getName]] : ""}]
        if {$length > 100000} {
            fail "the scan chain from [$head getName] loops"
        }
    }
    incr leaf_changes_now $changes
    incr leaf_changes_least [expr {[dict size $leaves] - 1}]
}
set kept [expr {$crossings ? double($leaf_changes_least) / $leaf_changes_now : 0.0}]
set order_area [expr {[area_of $crossing_names] * (1.0 - min(1.0, $kept)) + [area_of $same_leaf_names]}]
note [format "scan chains: %d, leaf changes along them %d, at least %d if each chain visited each of its leaves once" \
    $chain_count $leaf_changes_now $leaf_changes_least]
note [format "estimate, scan order: %d buffers on %d hops within one leaf, %d on %d hops across leaves; %.2f um2 if the chains changed leaf only where they must" \
    [llength $same_leaf_names] [expr {[dict size $hops] - $crossings}] [llength $crossing_names] $crossings $order_area]

# Lockup latch: a latch open on the low phase before a shift hop gives it half
# a shift period of hold, so it pays where the hop's buffers take more area
# than one latch.
proc master_area {name} {
    global dbu
    foreach library [[ord::get_db] getLibs] {
        set master [$library findMaster $name]
        if {$master ne "NULL"} {
            return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return ""
}
set latch_area [master_area DLLx1_ASAP7_75t_R]
if {$latch_area ne ""} {
    set latch_hops 0
    set latch_saving 0.0
    dict for {key endpoint} $hops {
        set area [area_of [dict get $endpoint buffers]]
        if {$area > $latch_area} {
            incr latch_hops
            set latch_saving [expr {$latch_saving + $area - $latch_area}]
        }
    }
    note [format "estimate, lockup latches: %d hops carry more buffer area than one DLLx1 latch (%.4f um2), %.2f um2 net" \
        $latch_hops $latch_area $latch_saving]
} else {
    note "estimate, lockup latches: no DLLx1_ASAP7_75t_R in the libraries of $database"
}

# Delay cells: the kit's HB cells give more delay per area than BUFx2, and
# the platform keeps them out (don't-use *xp*). Their delay at FF is read by
# swapping a few hold buffers in this session's memory only.
set samples [lrange [dict keys $hold_buffers] 0 19]
set delays {}
foreach master {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
    if {[get_lib_cells -quiet */$master] eq ""} {
        continue
    }
    set sum 0.0
    foreach name $samples {
        set original [dict get $hold_buffers $name master]
        set instance [dict get $hold_buffers $name db_name]
        replace_cell $instance $master
        set output [get_pins $instance/Y]
        set input [get_pins $instance/A]
        set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
        set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
        set sum [expr {$sum + ($rise + $fall) / 2}]
        replace_cell $instance $original
    }
    set area [master_area $master]
    dict set delays $master [list [expr {$sum / [llength $samples]}] $area]
    note [format "  %s: %.1f ps at FF on average over %d hold buffer sites, %.4f um2" $master [expr {$sum / [llength $samples]}] \
        [llength $samples] $area]
}
# Cover each endpoint's need with the least area of these cells
# The need is shared out over the buffers of the path, and each endpoint
# takes its own buffers' share.
proc least_area {delay cells} {
    set steps [expr {int(ceil($delay * 10))}]
    if {$steps <= 0} {
        return 0.0
    }
    set best [list 0.0]
    for {set step 1} {$step <= $steps} {incr step} {
        set least 1e9
        foreach {cell_delay cell_area} $cells {
            set before [expr {max(0, $step - int(round($cell_delay * 10)))}]
            set least [expr {min($least, [lindex $best $before] + $cell_area)}]
        }
        lappend best $least
    }
    return [lindex $best end]
}
set cells {}
dict for {master figures} $delays {
    lassign $figures delay area
    if {$area ne ""} {
        lappend cells $delay $area
    }
}
set buffers_only [list {*}[dict get $delays BUFx2_ASAP7_75t_R]]
set with_buffers 0.0
set with_cells 0.0
dict for {key endpoint} $endpoints {
    dict with endpoint {
        if {$need > 0 && [llength $on_path]} {
            set share [expr {double([llength $buffers]) / [llength $on_path]}]
            set wanted [expr {min($need, $buffer_delay) * $share}]
            set with_buffers [expr {$with_buffers + [least_area $wanted $buffers_only]}]
            set with_cells [expr {$with_cells + [least_area $wanted $cells]}]
        }
    }
}
note [format "estimate, delay cells: the needs take %.2f um2 of BUFx2 alone and %.2f um2 with HB cells, %.2f um2 less" \
    $with_buffers $with_cells [expr {$with_buffers - $with_cells}]]
note "done"
