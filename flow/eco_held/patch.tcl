# Trial of the ECO route with held wiring, first session: the patched block
# After the ECO's repair, the cells that it added or resized are legalized
# (no padding), and the wiring is cleared from the nets of every added,
# resized, moved or removed cell, and from the nets whose wiring crosses such
# a cell, or a pin of a cleared net, on M1, M2 or the cuts between them.
# Clock nets and nets with a non-default rule are not cleared. The patched
# block, its DEF and the list of cleared nets go to ECO_PATCH_DIR for the
# scratch session (route.tcl). This is a trial: make eco does not use it.

source $::env(FLOW_DIR)/eco_repair.tcl

# Legalize only what the repair added or resized
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved: those of added, resized or moved cells,
# and those that a removed cell was on
set touched {}
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed_insts $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict unset before_nets $name
}
dict for {name nets} $before_nets {
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            dict set touched $net_name $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set removed 0
dict for {name nets} $before_nets {
    if {[llength $nets]} { incr removed }
}
puts "eco: [dict size $touched] nets of added, resized, moved or removed cells ($removed removed cells with signal nets)"

# Release the nets whose wiring crosses a changed cell on M1, M2 or the cuts
# between them: held fixed, they would block the cell's pins
set dbu [$block getDbUnitsPerMicron]
set margin_dbu [expr {round(0.06 * $dbu)}]
set bucket [expr {$dbu}]
set boxes {}
set areas {}
foreach inst $changed_insts {
    lappend areas [$inst getBBox]
}
# and the pins of the touched nets on unchanged cells
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        lappend areas [$iterm getBBox]
    }
}
foreach b $areas {
    set box [list [expr {[$b xMin] - $margin_dbu}] [expr {[$b yMin] - $margin_dbu}] [expr {[$b xMax] + $margin_dbu}] [expr {[$b yMax] + $margin_dbu}]]
    for {set gx [expr {[lindex $box 0] / $bucket}]} {$gx <= [lindex $box 2] / $bucket} {incr gx} {
        for {set gy [expr {[lindex $box 1] / $bucket}]} {$gy <= [lindex $box 3] / $bucket} {incr gy} {
            dict lappend boxes $gx,$gy $box
        }
    }
}
proc crosses {boxes bucket x0 y0 x1 y1} {
    for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
        for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
            if {![dict exists $boxes $gx,$gy]} { continue }
            foreach box [dict get $boxes $gx,$gy] {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
            }
        }
    }
    return 0
}
set low_layers {M1 M2}
set low_vias {VIA12 VIA23}
set released {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $touched [$net getName]]} { continue }
    if {[$net getNonDefaultRule] ne "NULL"} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set ps [odb::dbWirePathShape]
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
        while {[$itr getNextShape $ps]} {
            set shape [odb::dbWirePathShape_shape_get $ps]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [$via getName] ni $low_vias} { continue }
                set b [$via getBBox]
                lassign [$shape getViaXY] x y
                set x0 [expr {$x + [$b xMin]}]; set y0 [expr {$y + [$b yMin]}]
                set x1 [expr {$x + [$b xMax]}]; set y1 [expr {$y + [$b yMax]}]
            } else {
                if {[[$shape getTechLayer] getName] ni $low_layers} { continue }
                set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
            }
            if {[crosses $boxes $bucket $x0 $y0 $x1 $y1]} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        dict set released [$net getName] $net
    }
}
puts "eco: [dict size $released] more nets cross a changed cell or a touched pin on M1 or M2 and are routed again"
dict for {name net} $released {
    dict set touched $name $net
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set out $::env(ECO_PATCH_DIR)
file mkdir $out
set f [open $out/changed_nets.txt w]
puts $f [join [lsort [dict keys $touched]] \n]
close $f
write_db $out/patched.odb
write_def $out/patched.def
write_sdc -no_timestamp $out/patched.sdc
puts "eco: patched block written to $out"
exit
