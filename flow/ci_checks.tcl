# Placement checks for continuous integration

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(RESULTS_DIR)/$::env(CHECK_DB)
puts "ci_checks: reading $design"
read_db $design
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# Read each mode's constraints and let nothing warn
# A pattern that matches nothing only warns in OpenSTA, so every warning
# while the file is read counts as a failure.
set mode [file rootname [file tail $::env(CHECK_SDC)]]
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set text [utl::teeStringEnd]
foreach line [split $text \n] {
    if {[regexp {\[(WARNING|ERROR) } $line]} {
        lappend failures "$mode: $line"
    }
}

# Every endpoint constrained, every register clocked, no loops
# With scan_en held at 1, OpenSTA passes no edge through a clock gate, so in
# mode shift the registers behind gates are unclocked here although sign-off
# times them. That mode is held to the other checks only.
estimate_parasitics -placement
utl::teeStringBegin
if {$mode eq "agave_rce_shift"} {
    puts "ci_checks: registers behind clock gates are not checked for clocks in mode shift"
    check_setup -verbose -multiple_clock -no_input_delay -loops -generated_clocks
} else {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
}
set text [utl::teeStringEnd]
foreach line [split $text \n] {
    if {[string trim $line] ne "" && ![string match ci_checks:* $line]} {
        lappend failures "$mode: check_setup: $line"
    }
}

# Every macro fixed, on the grid, inside the core and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "ci_checks: [llength $macros] macros checked"

# Every supply pin on its net, and each supply grid connected
# Cells are not yet legal on their rows, so the grid is checked with the fixed
# instances only.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    utl::teeStringBegin
    set status [catch {check_power_grid -net $net -floorplanning} message]
    set text [utl::teeStringEnd]
    if {$status || [regexp {\[(WARNING|ERROR) } $text]} {
        lappend failures "power grid $net: $message [string trim $text]"
    }
}

if {[llength $failures]} {
    puts "ci_checks: [llength $failures] failures in mode $mode"
    foreach failure [lrange $failures 0 49] {
        puts "  $failure"
    }
    exit 1
}
puts "ci_checks: mode $mode clean"
