# Trial of the ECO route with held wiring: release held nets
# The held nets that route.tcl named in violations on touched nets get their
# wiring cleared in the patched block and join the nets that the next
# scratch session routes. This is a trial: make eco does not use it.
set out $::env(ECO_PATCH_DIR)
read_db $out/patched.odb
set block [ord::get_db_block]
set f [open $out/release_nets.txt]
set names [split [string trim [read $f]] \n]
close $f
set f [open $out/changed_nets.txt]
set changed [split [string trim [read $f]] \n]
close $f
set count 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "release: no net $name" }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
    incr count
}
set f [open $out/changed_nets.txt w]
puts $f [join [lsort -unique $changed] \n]
close $f
write_db $out/patched.odb
write_def $out/patched.def
puts "release: $count more nets to route, [llength [lsort -unique $changed]] in all"
