# Netlist with one scan flop damaged

lassign $argv kind source target
set pins {cut SI tied SE portfed D}
if {![dict exists $pins $kind] || $target eq ""} {
    puts stderr "usage: tclsh tests/cases/scan_fault.tcl cut|tied|portfed NETLIST DAMAGED_NETLIST"
    exit 2
}
set pin [dict get $pins $kind]
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# Feed the last flop of chain 0 from the ms_tick port
# The net into scan_out[0] is followed back through buffers to the flop
# whose QN drives it, and that flop's D pin is tied to the port.
if {$kind eq "portfed"} {
    set text [join $lines \n]
    if {![regexp {\.A\(([^()]+)\),\s*\.Y\(scan_out\[0\]\)\);} $text -> net]} {
        puts stderr "scan_fault: no buffer drives scan_out\[0\] in $source"
        exit 1
    }
    for {set depth 0} {$depth < 8} {incr depth} {
        set quoted [string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$ ( \\( ) \\)} $net]
        if {[regexp "\\.QN\\($quoted\\)" $text]} {
            break
        }
        if {![regexp "\\.A\\((\[^()\]+)\\),\\s*\\.Y\\($quoted\\)\\);" $text -> net]} {
            puts stderr "scan_fault: the net into scan_out\[0\] has no buffer or flop driver"
            exit 1
        }
    }
    set start [string first ".QN($net)" $text]
    set end [string first ";" $text $start]
    set cell [string range $text $start $end]
    if {![regsub {\.D\([^()]+\)} $cell {.D(ms_tick)} cell]} {
        puts stderr "scan_fault: the last flop of chain 0 has no D connection"
        exit 1
    }
    set text [string replace $text $start $end $cell]
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
    puts "scan_fault: D of the flop driving [string trim $net] fed from ms_tick in $target"
    exit 0
}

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
