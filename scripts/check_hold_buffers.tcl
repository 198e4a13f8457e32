# Hold buffer count

set limit 2000
if {[info exists ::env(HOLD_BUFFER_LIMIT)]} {
    set limit $::env(HOLD_BUFFER_LIMIT)
}
set database build/flow/results/asap7/agave_rce/eco/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
if {![file exists $database]} {
    puts "check_hold_buffers: FAIL $database not found"
    exit 1
}
puts "check_hold_buffers: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check_hold_buffers: FAIL $database holds no block"
    exit 1
}

# Count the repair's hold cells by master
# The resizer names each hold cell hold<N> and the ECO's own pass
# eco_hold_<round>_<N>, whatever the cell.
set count 0
set area 0.0
set masters {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[regexp {(^|/)(hold\d+|eco_hold_\d+_\d+)$} [$inst getName]]} {
        set master [$inst getMaster]
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr masters [$master getName]
    }
}
dict for {name number} $masters {
    puts "check_hold_buffers: $number $name"
}
set figures [format "%d hold cells, %.1f um2 (limit %d)" $count $area $limit]
if {$count > $limit} {
    puts "check_hold_buffers: FAIL $figures"
    exit 1
}
puts "check_hold_buffers: PASS $figures"
