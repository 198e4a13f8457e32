# Threshold-voltage share

set limit 35.0
set database build/flow/results/asap7/agave_rce/eco/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
if {![file exists $database]} {
    puts "check_vt_share: FAIL $database not found"
    exit 1
}
puts "check_vt_share: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check_vt_share: FAIL $database holds no block"
    exit 1
}

# Count standard cells by the flavour suffix of their master
# Fill, tap and decap cells are physical only and are left out of the count.
set counts {LVT 0 RVT 0 SLVT 0 SRAM 0}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
              || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> suffix]} {
        dict incr counts [dict get {SL SLVT L LVT R RVT SRAM SRAM} $suffix]
    } else {
        lappend unknown $name
    }
}
if {[llength $unknown]} {
    puts "check_vt_share: FAIL [llength $unknown] cells have no flavour suffix, such as [lindex $unknown 0]"
    exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "check_vt_share: FAIL no standard cells in $database"
    exit 1
}
puts "check_vt_share: $total standard cells counted, $physical fill, tap and decap cells and $macros macros left out"

# Report every flavour and judge SLVT
set shares {}
dict for {flavour count} $counts {
    set share [expr {100.0 * $count / $total}]
    dict set shares $flavour $share
    puts [format "check_vt_share: %-4s %6d cells %6.2f%%" $flavour $count $share]
}
set figures [format "SLVT %.2f%% (limit %.0f%%), LVT %.2f%%, RVT %.2f%% of %d cells" \
    [dict get $shares SLVT] $limit [dict get $shares LVT] [dict get $shares RVT] $total]
if {[dict get $shares SLVT] > $limit} {
    puts "check_vt_share: FAIL $figures"
    exit 1
}
puts "check_vt_share: PASS $figures"
