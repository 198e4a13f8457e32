# Core utilization of the fixed outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cells and macros with every flop at its scan flop's area
# The flops become scan flops after the floorplan, so the utilization is
# reported for those.
set area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set area [expr {$area / $dbu / $dbu}]
puts "core_size: [llength [$block getInsts]] instances, $flops flops, [format %.1f $area] um2 with scan flops"

# Report the outline against the targets
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "core_size: die %.3f x %.3f um (%.3f:1, target %s:1), core %.3f x %.3f um at %.1f%% utilization (target %s%%)" \
    $die_width $die_height [expr {$die_width / $die_height}] $::env(OUTLINE_RATIO) $core_width $core_height \
    [expr {100.0 * $area / ($core_width * $core_height)}] $::env(TARGET_UTILIZATION)]
