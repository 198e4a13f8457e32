# Hand-off timing model check

# The model may lie at most 1 ps from the block's own timing
# The model's setup, hold and clock-to-output figures are the block's own, measured on the same
# netlist, parasitics and constraints and written to 0.00001 ps, so a real difference can only come
# from a fault in writing or reading the model. 1 ps is a tenth of the hold uncertainty and far below
# the faults that this check is there for: write_timing_model alone leaves out the derates (up to
# 49 ps of setup at SS), the fast model read as the slow one is up to 245 ps off, and the clock
# insertion that every port figure must carry is 150 to 280 ps.
set tolerance_ps 1.0

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set views $::env(CHECK_VIEWS)
set model $::env(CHECK_MODEL)
set out $::env(CHECK_OUT)
file mkdir $out
set label "[file tail $model] ($mode, $corner)"
puts "check_handoff_liberty: $side side of $label"

# Read the hand-off constraints of the mode
# Port delays, uncertainty and the driving cell are left out. Every port is then timed from a delay
# of 0 at the clock's edge, the way write_timing_model sees it, and the clock of each port is the
# one the constraints give it.
set sdc_file [file join $views agave_rce_$mode.sdc]
if {![file exists $sdc_file]} {
    puts "check_handoff_liberty: FAIL $sdc_file is missing"
    exit 1
}
set handle [open $sdc_file]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set clocked {}
foreach line $lines {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> direction clock port]} {
        dict set clocked $direction $port $clock
        continue
    }
    if {[regexp {^(set_clock_uncertainty|set_driving_cell|set_input_transition)} $line]} {
        continue
    }
    if {$side eq "model" && ![regexp {^(create_clock|set_propagated_clock|set_load|set_case_analysis)} $line]} {
        continue
    }
    lappend kept $line
}
foreach direction {input output} {
    if {![dict exists $clocked $direction]} {
        puts "check_handoff_liberty: FAIL $sdc_file gives no $direction port a clock"
        exit 1
    }
}
set constraints [file join $out constraints_$side.sdc]
set handle [open $constraints w]
puts $handle [join $kept "\n"]
close $handle

# Load the block's routed netlist at the corner
if {$side eq "block"} {
    set platform $::env(CHECK_PLATFORM)

    # Read the platform's cell libraries of the corner, by the names its settings give them
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            lappend libraries {*}[glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_$name]]
        }
    }
    if {[llength $libraries] != 15} {
        puts "check_handoff_liberty: FAIL found [llength $libraries] of the 15 $corner cell libraries under $platform"
        exit 1
    }
    lappend libraries [file join $platform lib NLDM fakeram_256x64.lib]
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog [file join $views agave_rce.v]
    link_design agave_rce
}

# Wrap the model in a netlist of one instance
if {$side eq "model"} {
    read_liberty $model
    set widths {}
    set directions {}
    foreach pin [get_lib_pins */agave_rce/*] {
        set name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            if {![dict exists $widths $base] || [dict get $widths $base] <= $bit} {
                dict set widths $base [expr {$bit + 1}]
            }
            dict set directions $base [get_property $pin direction]
        } elseif {![dict exists $widths $name]} {
            dict set directions $name [get_property $pin direction]
        }
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
        if {$direction ni {input output}} {
            puts "check_handoff_liberty: FAIL pin $name of the model has direction $direction"
            exit 1
        }
        set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    set wrapper [file join $out wrapper.v]
    set handle [open $wrapper w]
    puts $handle "module handoff_top ([join [dict keys $directions] {, }]);"
    puts $handle [join $declarations "\n"]
    puts $handle "  agave_rce u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design handoff_top
}

# Time every port from the clock's edge
# The parasitics are read after the loads, because OpenSTA times a load set after them wrongly
# until they are read again.
source $constraints
set_propagated_clock [all_clocks]
dict for {port clock} [dict get $clocked input] {
    set_input_delay 0 -clock $clock [get_ports $port]
}
dict for {port clock} [dict get $clocked output] {
    set_output_delay 0 -clock $clock [get_ports $port]
}
if {$side eq "block"} {
    read_spef [file join $views agave_rce.spef]
}

# Measure the worst path of each port, edge and check
# An input's figure is its slack with zero delay outside: the setup or hold that the model must
# state is the capture period less that slack, or the negative slack for hold. An output's figure
# is its arrival.
set rows {}
foreach port [lsort [dict keys [dict get $clocked input]]] {
    foreach edge {rise fall} {
        foreach check {max min} {
            foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $check -group_path_count 1] {
                set clock [get_name [get_property $path endpoint_clock]]
                lappend rows [list input $port $edge $check $clock [get_property $path slack]]
            }
        }
    }
}
foreach port [lsort [dict keys [dict get $clocked output]]] {
    foreach edge {rise fall} {
        foreach check {max min} {
            foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
                foreach path [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $check -group_path_count 1] {
                    set arrival [get_property [lindex [get_property $path points] end] arrival]
                    lappend rows [list output $port $edge $check $clock $arrival]
                }
            }
        }
    }
}
set table [file join $out timing_$side.txt]
set handle [open $table w]
foreach row $rows {
    puts $handle $row
}
close $handle
puts "check_handoff_liberty: [llength $rows] figures of [dict size [dict get $clocked input]] inputs and [dict size [dict get $clocked output]] outputs in $table"
if {$side eq "block"} {
    exit 0
}

# Compare the model with the block
set block_table [file join $out timing_block.txt]
if {![file exists $block_table]} {
    puts "check_handoff_liberty: FAIL $block_table is missing, run the block side first"
    exit 1
}
set block {}
set handle [open $block_table]
foreach row [split [string trim [read $handle]] "\n"] {
    dict set block [lrange $row 0 4] [lindex $row 5]
}
close $handle
set model_figures {}
foreach row $rows {
    dict set model_figures [lrange $row 0 4] [lindex $row 5]
}
set failures 0
set worst {}
foreach key [lsort -unique [concat [dict keys $block] [dict keys $model_figures]]] {
    lassign $key direction port edge check clock
    set kind "$direction [expr {$check eq "max" ? ($direction eq "input" ? "setup" : "max delay") : ($direction eq "input" ? "hold" : "min delay")}]"
    if {![dict exists $model_figures $key]} {
        puts "check_handoff_liberty: FAIL $port $edge $kind to $clock is timed in the block and not in the model"
        incr failures
        continue
    }
    if {![dict exists $block $key]} {
        puts "check_handoff_liberty: FAIL $port $edge $kind to $clock is timed in the model and not in the block"
        incr failures
        continue
    }
    set expected [dict get $block $key]
    set found [dict get $model_figures $key]
    set difference [expr {$found - $expected}]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $port $edge $expected $found]
    }
    if {$kind eq "output min delay"} {
        continue
    }
    if {abs($difference) > $tolerance_ps} {
        puts [format "check_handoff_liberty: FAIL %s %s %s: model %.2f ps, block %.2f ps, %+.2f ps" $port $edge $kind $found $expected $difference]
        incr failures
    }
}
puts "check_handoff_liberty: inputs compare the slack with the port switching at its clock's edge, outputs the arrival"
foreach kind {"input setup" "input hold" "output max delay"} {
    if {![dict exists $worst $kind]} {
        puts "check_handoff_liberty: FAIL no $kind figure was measured"
        incr failures
        continue
    }
    lassign [dict get $worst $kind] difference port edge expected found
    puts [format "check_handoff_liberty: %-16s worst difference %+.2f ps at %s %s (model %.2f, block %.2f)" $kind $difference $port $edge $found $expected]
}

# Report what the model cannot hold
# A Liberty arc has one delay, which the model takes from the latest path, so the earliest
# arrival at an output is not in it.
if {[dict exists $worst "output min delay"]} {
    lassign [dict get $worst "output min delay"] difference port edge expected found
    puts [format "check_handoff_liberty: note: the model's delay at %s %s is %.2f ps, the block's earliest arrival %.2f ps (%+.2f ps)" $port $edge $found $expected $difference]
}
set handle [open $model]
set pin ""
set type ""
set table ""
foreach line [split [read $handle] "\n"] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {timing_type\s*:\s*(\w+);} $line -> type
    regexp {^\s*(\w+)\(scalar\)} $line -> table
    if {$type in {min_clock_tree_path max_clock_tree_path} && $table eq "cell_rise" && [regexp {values\("([^"]+)"\)} $line -> value]} {
        puts [format "check_handoff_liberty: note: %s insertion %s %.2f ps at the rising edge" $pin [lindex [split $type _] 0] $value]
    }
}
close $handle
if {$failures} {
    puts "check_handoff_liberty: FAIL $label, $failures figures more than $tolerance_ps ps off or missing"
    exit 1
}
puts "check_handoff_liberty: PASS $label, [dict size $model_figures] figures within $tolerance_ps ps of the block"
