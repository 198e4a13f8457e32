# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Clock ports at the southwest corner, where the SoC's clock spine ends
place_pin -pin_name clk_core -layer M5 -location {3.0 0} -force_to_die_boundary
place_pin -pin_name clk_cfg -layer M5 -location {4.0 0} -force_to_die_boundary

# Query link on the upper half of the east edge, completion link on the lower half
set half [expr {$height / 2.0}]
set_io_pin_constraint -region right:$half-$height -pin_names [get_ports {qry_valid qry_data* qry_ready rsp_valid rsp_data*}]
set_io_pin_constraint -region right:0-$half -pin_names [get_ports {cmp_valid cmp_data* cmp_ready cmp_done cmp_done_station*}]

# AXI4-Lite and the millisecond tick on the north edge, over the spine
set_io_pin_constraint -region top:[expr {0.25 * $width}]-[expr {0.75 * $width}] -pin_names [get_ports {s_axi_* ms_tick}]

# Resets and scan on the west edge
set_io_pin_constraint -region left:* -pin_names [get_ports {rst_core_n rst_cfg_n scan_en test_mode scan_in* scan_out*}]
