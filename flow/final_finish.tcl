# Final report completion

# Read the parasitics for each corner
# The stock report reads them once for all corners, which leaves the fast
# corner's hold a few picoseconds off.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
    puts [format "final_finish: %s setup worst %.1f ps total %.1f ps, hold worst %.1f ps total %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}

# Save a picture of the cells, macros and ports
# The supply mesh and the wiring would hide the placement. Signal nets stay
# visible, because they carry the port markers.
gui::show "
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Shape Types/Routing/*} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    gui::set_display_controls {Shape Types/Pins} visible true
    save_image -resolution 0.1 $::env(REPORTS_DIR)/final.png
" false
puts "final_finish: picture in $::env(REPORTS_DIR)/final.png"
