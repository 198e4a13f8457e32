# Trial of the ECO route with held wiring, scratch session
# The patched block is read from its DEF (a database read from .odb is not
# used for this), every routed net that the ECO did not clear is made
# special with its wiring as fixed special shapes, and only the cleared
# ("touched") nets are routed, so that the router rips up no other net. The
# wire path iterator gives segments and vias but not the RECT patches, which
# come from the DEF (held_patches.tcl, written by scripts/eco_held_def.py). A
# violation on a touched net stops the session and names the held nets in it
# (release_nets.txt) for release.tcl. This is a trial: make eco does not use it.
set out $::env(ECO_PATCH_DIR)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $out/patched.def
set block [ord::get_db_block]
set f [open $out/changed_nets.txt]
set changed {}
foreach name [split [string trim [read $f]] \n] { dict set changed $name 1 }
close $f
puts "scratch: [dict size $changed] nets to route"

# The RECT patches of the held nets, which the wire path iterator leaves out
set patches {}
set f [open $out/held_patches.tcl]
while {[gets $f line] >= 0} {
    dict lappend patches [lindex $line 0] [lrange $line 1 end]
}
close $f
set tech [[ord::get_db] getTech]

set held 0
set boxes 0
set bare 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} { error "scratch: touched net [$net getName] still has wiring" }
        if {[$net getNonDefaultRule] ne "NULL"} { error "scratch: touched net [$net getName] has a non-default rule" }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            error "scratch: untouched net [$net getName] has pins but no wiring"
        }
        incr bare
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set ps [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $ps]} {
            set shape [odb::dbWirePathShape_shape_get $ps]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set tvia [$shape getTechVia]
                if {$tvia ne "NULL"} {
                    odb::dbSBox_create $swire $tvia $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                }
            } else {
                set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
                set dir [expr {($x1 - $x0) >= ($y1 - $y0) ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
                set width [expr {min($x1 - $x0, $y1 - $y0)}]
                odb::dbSBox_create $swire [$shape getTechLayer] $x0 $y0 $x1 $y1 NONE $dir $width
            }
            incr boxes
        }
    }
    if {[dict exists $patches [$net getName]]} {
        foreach patch [dict get $patches [$net getName]] {
            lassign $patch layer x0 y0 x1 y1
            odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
            incr boxes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "scratch: $held nets held as special wiring ($boxes shapes), $bare nets without wiring or pins"

source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $out/scratch_congestion.rpt -verbose
detailed_route -output_drc $out/scratch_drc.rpt -verbose 1 -droute_end_iter 16

# Every touched net must be routed, with no violation left
set unrouted 0
dict for {name _} $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unrouted
    }
}
# Sort the violations: those on a touched net, and those between held nets
# only, which come from holding the wiring as special shapes (the routed
# block had none)
set plain {}
foreach net [$block getNets] {
    set key [string map {\\ {}} [$net getName]]
    if {[dict exists $plain $key]} { error "scratch: two nets read as $key" }
    dict set plain $key [$net getName]
}
set f [open $out/scratch_drc.rpt]
set text [read $f]
close $f
set on_touched 0
set held_only 0
set release {}
foreach line [split $text \n] {
    if {![string match "*srcs:*" $line]} { continue }
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set key [string map {\\ {}} $name]
        if {![dict exists $plain $key]} { error "scratch: violation names an unknown net $name" }
        lappend nets [dict get $plain $key]
    }
    set touched_here 0
    foreach name $nets {
        if {[dict exists $changed $name]} { set touched_here 1 }
    }
    if {$touched_here} {
        incr on_touched
        foreach name $nets {
            if {![dict exists $changed $name] && [[$block findNet $name] getSigType] ni {POWER GROUND CLOCK}} {
                dict set release $name 1
            }
        }
    } else {
        incr held_only
    }
}
set f [open $out/release_nets.txt w]
puts -nonewline $f [join [dict keys $release] \n]
close $f
puts "scratch: $on_touched violations on touched nets, $held_only between held nets only, $unrouted touched nets left unrouted"
if {$unrouted || $on_touched} {
    puts "scratch: [dict size $release] held nets to release, in $out/release_nets.txt"
    error "scratch: the touched nets are not routed clean"
}
write_def $out/scratch.def
puts "scratch: routed block written to $out/scratch.def"
