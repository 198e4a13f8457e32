# Clock tree set-up

# Model clock wires on M5 and M6
# The platform estimates clock wires at M2 and M3 resistance, which the tree
# builder would answer with too many buffers. The tree routes from M4 up.
set_wire_rc -clock -layers {M5 M6}

# Take the SRAM clock pins off the clock nets
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. The pins are hung on register leaves once the tree
# is built, and the list is kept for that step.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "clock_tree_setup: [$inst getName] has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "clock_tree_setup: [llength $::sram_clock_pins] SRAM clock pins taken off their clock nets"

# Split clock gates whose registers spread wide
# The tree builder hangs a subtree below each gate, so a gate whose registers
# cover half the block sits several levels deeper than the free registers,
# and the balancing then delays every other branch to match. Each gate's
# registers are halved along the longer side until every group is small and
# compact, and each group gets a copy of the gate at its centre with the
# gate's own clock, enable and test enable. The gates become the SLVT cell
# given, because they now act as leaves of the tree.
proc split_registers {sinks limit span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $limit && max($width, $height) <= $span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_registers [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_registers [lrange $sorted $half end] $limit $span]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set limit $::env(CLOCK_GATE_SINKS)
set span [expr {round($::env(CLOCK_GATE_SPAN_UM) * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set groups [split_registers $sinks $limit $span]
    set index 0
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_split$index"]
            set net [odb::dbNet_create $block "[$output getName]_split$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "clock_tree_setup: [llength $gates] clock gates made $::env(CLOCK_GATE_CELL), $copies copies added"

# Connect the copies' supplies and legalize them
global_connect
detailed_placement
