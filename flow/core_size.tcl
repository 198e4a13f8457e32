# Core size

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cells and macros with every flop at its scan flop's area
# The flops become scan flops after the floorplan, so the core is sized for those.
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

# Solve for a die of the outline ratio whose core gives the target utilization
set ratio $::env(OUTLINE_RATIO)
set margin $::env(CORE_MARGIN_UM)
set core_area [expr {$area * 100.0 / $::env(TARGET_UTILIZATION)}]
set linear [expr {2.0 * $margin * ($ratio + 1)}]
set constant [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $ratio * $constant)) / (2 * $ratio)}]

# Snap the core to whole sites and rows
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {round(($ratio * $die_height - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Hand the outline to the stock step
# The floorplan step reads DIE_AREA and CORE_AREA after this hook, so these settings take the place of a utilization.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "core_size: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um at %.1f%% utilization" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
    [expr {100.0 * $area / ($core_width * $core_height)}]]
