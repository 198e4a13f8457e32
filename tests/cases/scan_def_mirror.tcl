# Placement with every scan flop mirrored east to west

lassign $argv source target
if {$target eq ""} {
    puts stderr "usage: tclsh tests/cases/scan_def_mirror.tcl DEF MIRRORED_DEF"
    exit 2
}
set input [open $source]
set output [open $target w]
set width 0
set mirrored 0
while {[gets $input line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)} $line -> x0 x1]} {
        set width [expr {$x0 + $x1}]
    } elseif {$width && [regexp {^(\s*- \S+ SDF\S+ \+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \).*)$} $line -> head x tail]} {
        set line "$head[expr {$width - $x}]$tail"
        incr mirrored
    }
    puts $output $line
}
close $input
close $output
if {$mirrored == 0} {
    puts stderr "scan_def_mirror: no placed scan flop found in $source"
    exit 1
}
puts "scan_def_mirror: $mirrored scan flops mirrored in $target"
