# Netlist with one scan flop damaged

lassign $argv kind source target
set pins {cut SI tied SE}
if {![dict exists $pins $kind] || $target eq ""} {
    puts stderr "usage: tclsh tests/cases/scan_fault.tcl cut|tied NETLIST DAMAGED_NETLIST"
    exit 2
}
set pin [dict get $pins $kind]
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# Find the hundredth scan flop and the pin in its connection list
set flops 0
set done 0
for {set index 0} {$index < [llength $lines] && !$done} {incr index} {
    if {![regexp {^\s*SDFH\w+\s+(\S+)} [lindex $lines $index] -> name]} {
        continue
    }
    incr flops
    if {$flops < 100} {
        continue
    }
    for {set line $index} {$line < [llength $lines]} {incr line} {
        set text [lindex $lines $line]
        if {[regexp "\\.$pin\\(\[^)\]*\\)" $text]} {
            # Leave SI open, or hold SE low so the flop captures D while the others shift
            set value [expr {$kind eq "cut" ? "" : "1'b0"}]
            regsub "\\.$pin\\(\[^)\]*\\)" $text ".$pin\($value\)" text
            lset lines $line $text
            set done 1
            break
        }
        if {[string match {*);*} $text]} {
            break
        }
    }
    if {!$done} {
        puts stderr "scan_fault: $name has no $pin connection"
        exit 1
    }
}
if {!$done} {
    puts stderr "scan_fault: $source has fewer than 100 scan flops"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "scan_fault: $pin of $name [expr {$kind eq "cut" ? "left open" : "tied low"}] in $target"
