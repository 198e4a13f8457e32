# Hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set source $::env(RESULTS_DIR)/6_final.odb
set folder $::env(HANDOFF_DIR)
file mkdir $folder

# Read one corner only
# With several corners loaded, every model would get the slow corner's
# clock-to-output.
set corner $::env(HANDOFF_CORNER)
set key [dict get {SS WC TT TC FF BC} $corner]
foreach library [concat $::env(${key}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
puts "handoff: reading $source at $corner"
read_db $source

# Read the constraints of the mode
# The timing models leave out the port driving cell, because
# write_timing_model would count its delay into every arc.
set mode $::env(HANDOFF_MODE)
if {$::env(HANDOFF_VIEW) eq "liberty"} {
    set ::rce_timing_model 1
}
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/agave_rce_$mode.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Write the view
set name [string tolower $corner]
switch $::env(HANDOFF_VIEW) {
    liberty {
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name agave_rce_$name -cell_name agave_rce $folder/agave_rce_$name.lib
        puts "handoff: $folder/agave_rce_$name.lib"
    }
    constraints {
        write_sdc -no_timestamp $folder/agave_rce_$mode.sdc
        puts "handoff: $folder/agave_rce_$mode.sdc"
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers $folder/agave_rce.lef
        puts "handoff: $folder/agave_rce.lef"
    }
    default {
        error "handoff: no view $::env(HANDOFF_VIEW)"
    }
}
