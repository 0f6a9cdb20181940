# Congestion map of the global route

source flow/load.tcl
source flow/routing.tcl
read_db $build/grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route again with the stage's layer adjustments, because the map is filled only in a routing session
set_layer_adjustments
global_route -congestion_report_file $reports/congestion.rpt

# Show the routing heat map alone and save it over the die
gui::set_display_controls "*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1500 $reports/congestion.png
exit
