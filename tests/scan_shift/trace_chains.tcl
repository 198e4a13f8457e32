# Scan chain trace

set netlist $::env(SCAN_NETLIST)
set platform $::env(SCAN_PLATFORM)
set chains 8

# Read the cells and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
puts "scan_trace: reading $netlist"
read_verilog $netlist
link_design agave_rce
set block [ord::get_db_block]

# Scan stage reached from a net
# Buffers and inverters are followed, and every SI pin or scan output port
# behind them is a stage. Each entry is {kind object inverted}.
proc stages_behind {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|HB\d)} $master] && $pin eq "A"} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[stages_behind $next $inverted]
            }
        } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[stages_behind $next [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# Drivers of a net, counting input ports
proc drivers {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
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
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|CLKBUF|HB\d)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return [$inst getName]
        }
    }
    return loop
}

# Input port behind a data pin, through buffers
proc port_fed {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB\d)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Read the placement of the chain ends
# The netlist carries no placement, so the flops' origins come from the
# layout's DEF when one is given. Names are compared without escapes,
# which the netlist and the DEF place differently.
set placed {}
set die_width 0
if {[info exists ::env(SCAN_DEF)] && $::env(SCAN_DEF) ne ""} {
    puts "scan_trace: reading placement from $::env(SCAN_DEF)"
    set channel [open $::env(SCAN_DEF)]
    set section ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)} $line -> x0 x1]} {
            set die_width [expr {$x1 - $x0}]
        } elseif {[regexp {^COMPONENTS } $line]} {
            set section components
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$section eq "components" && [regexp {^\s*- (\S+) (SDF\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name - x y]} {
            dict set placed [string map {\\ {}} $name] $x
        }
    }
    close $channel
    if {$die_width <= 0 || [dict size $placed] == 0} {
        puts "scan_trace: FAIL no die area or no placed scan flop in $::env(SCAN_DEF)"
        exit 1
    }
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "scan_trace: $scan_flops scan flops in the netlist"

# Follow each chain from its scan input to its scan output
set failures 0
set lengths {}
set inversions {}
set on_chain [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        puts "scan_trace: FAIL chain $chain has no connected scan_in or scan_out port"
        incr failures
        continue
    }
    set net [$input getNet]
    set inverters 0
    set length 0
    set last "scan_in\[$chain\]"
    set broken ""
    set domains {}
    set flops {}
    while {1} {
        if {[drivers $net] != 1} {
            set broken "net [$net getName] after $last has [drivers $net] drivers"
            break
        }
        set stages [stages_behind $net 0]
        if {[llength $stages] == 0} {
            set broken "$last reaches no SI pin or scan output"
            break
        }
        if {[llength $stages] > 1} {
            set names [lmap stage $stages {[lindex $stage 1] getName}]
            set broken "$last reaches [llength $stages] scan stages ([join [lrange $names 0 3] {, }])"
            break
        }
        lassign [lindex $stages 0] kind object inverted
        incr inverters $inverted
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                set broken "$last reaches port [$object getName]"
            }
            break
        }
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
            set broken "$name is reached twice"
            break
        }
        dict set on_chain $name $chain
        lappend flops $object
        dict incr domains [clock_port [$object findITerm CLK]]
        incr length
        set net [[$object findITerm QN] getNet]
        set last $name
        if {$net eq "NULL"} {
            set broken "QN of $name is open"
            break
        }
    }
    if {$broken ne ""} {
        puts "scan_trace: FAIL chain $chain is broken after $length flops: $broken"
        incr failures
        continue
    }

    # Chains 0 to 6 must hold clk_core flops and chain 7 clk_cfg ones, as the constraints assume
    set expected [expr {$chain < 7 ? "clk_core" : "clk_cfg"}]
    if {[dict keys $domains] ne [list $expected]} {
        puts "scan_trace: FAIL chain $chain is clocked from [join [dict keys $domains] {, }], not $expected alone"
        incr failures
        continue
    }

    # A port-fed flop, such as a synchronizer's first stage, must not end a chain
    set source [port_fed [[lindex $flops end] findITerm D]]
    if {$source ne ""} {
        puts "scan_trace: FAIL chain $chain ends on [[lindex $flops end] getName], which $source feeds"
        incr failures
        continue
    }

    # Both ends of the chain must lie in the west quarter of its own span, towards the scan ports
    if {[dict size $placed]} {
        set xs {}
        foreach flop $flops {
            set name [string map {\\ {}} [$flop getName]]
            if {![dict exists $placed $name]} {
                puts "scan_trace: FAIL $name on chain $chain is not placed in the DEF"
                incr failures
                continue
            }
            lappend xs [dict get $placed $name]
        }
        if {[llength $xs] == [llength $flops]} {
            set west [tcl::mathfunc::min {*}$xs]
            set east [tcl::mathfunc::max {*}$xs]
            set bound [expr {$west + ($east - $west) / 4.0}]
            foreach x [list [lindex $xs 0] [lindex $xs end]] {
                if {$x > $bound} {
                    puts [format "scan_trace: FAIL chain %d has an end at x = %.1f um, east of the west quarter of its span (%.1f to %.1f um)" \
                        $chain [expr {$x / 1000.0}] [expr {$west / 1000.0}] [expr {$east / 1000.0}]]
                    incr failures
                }
            }
        }
    }

    # Count the clock leaf changes along the chain
    set changes 0
    set previous ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    dict set leaf_changes $chain $changes

    # Every flop inverts through QN, and so does every inverter on the way
    set inversion [expr {($length + $inverters) % 2}]
    lappend lengths $chain $length
    lappend inversions $chain $inversion
    puts [format "scan_trace: chain %d on %s has %d flops and %d inverters, so scan_out is %s, and changes clock leaf %d times" \
        $chain $expected $length $inverters [expr {$inversion ? "inverted" : "not inverted"}] $changes]
}

if {[info exists leaf_changes]} {
    puts "scan_trace: [tcl::mathop::+ {*}[dict values $leaf_changes]] clock leaf changes along the chains"
}

# Every scan flop must sit on a chain
set stray [expr {$scan_flops - [dict size $on_chain]}]
if {$stray != 0} {
    puts "scan_trace: FAIL $stray scan flops are on no chain"
    incr failures
}
if {$failures != 0} {
    puts "scan_trace: FAIL $failures faults in the chains"
    exit 1
}

# Write the chain figures for the testbench
set channel [open $::env(SCAN_CHAINS_OUT) w]
puts $channel "// Written by tests/scan_shift/trace_chains.tcl from $netlist"
dict for {chain length} $lengths {
    puts $channel "`define CHAIN${chain}_LENGTH $length"
    puts $channel "`define CHAIN${chain}_INVERTED [dict get $inversions $chain]"
}
close $channel
puts "scan_trace: [dict size $on_chain] flops on $chains chains, written to $::env(SCAN_CHAINS_OUT)"
