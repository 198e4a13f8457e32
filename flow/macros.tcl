# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

# Names keep the netlist's escapes (g_tile\[0\]), which the match ignores
proc find_macro {block fragment} {
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string first $fragment $name] >= 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] macros have $fragment in their name, expected one"
    }
    return [lindex $found 0]
}

# Statistics banks in two rows of four columns
# Tiles 0 to 3 sit against the north edge and 4 to 7 against the south edge,
# each at the east end of its column with its pins facing its logic to the west.
# The south row is mirrored so that both rows turn their read data to the spine.
# place_macro moves a macro up onto the M4 tracks of its pins, so a north
# macro is asked for one pitch low to stay inside the core.
set pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set strip $::env(STATION_STRIP_UM)
set column [expr {($right - $left - $strip) / 4.0}]
for {set tile 0} {$tile < 8} {incr tile} {
    set inst [find_macro $block "g_tile\[$tile\]"]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x [expr {$left + ($tile % 4 + 1) * $column - $width}]
    if {$tile < 4} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height - $pitch}]] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation MX
    }
    $inst setPlacementStatus FIRM
}

# Station table pair against the east edge
# The pair is stacked about the middle with its pins facing west, to the chain
# builder and the ingest. The port registers take the open ends of the strip.
set middle [expr {($bottom + $top) / 2.0}]
foreach bank {0 1} {
    set inst [find_macro $block "g_sta\[$bank\]"]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    if {$bank == 0} {
        place_macro -macro_name [$inst getName] -location [list [expr {$right - $width}] $middle] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$right - $width}] [expr {$middle - $height - $pitch}]] -orientation MX
    }
    $inst setPlacementStatus FIRM
}

# Keep room for hold buffers in front of the pins
# Every macro has its pins on its west side, and hold repair puts about five
# buffers on each SRAM input late in the flow. A soft blockage, sized to be
# half filled by them, binds global placement only, so the later buffers and
# legalization may use the space.
set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set halo_x $::env(MACRO_ROWS_HALO_X)
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set box [$inst getBBox]
    set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    set depth [expr {2.0 * $inputs * $::env(HOLD_BUFFERS_PER_PIN) * $buffer_area / $height}]
    set east [expr {[$box xMin] - round($halo_x * $dbu)}]
    set west [expr {$east - round($depth * $dbu)}]
    set blockage [odb::dbBlockage_create $block $west [$box yMin] $east [$box yMax]]
    $blockage setSoft
    puts [format "macros: %s %s at (%.2f, %.2f), %d inputs, %.2f um buffer strip" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $inputs $depth]
}
