# Cleavers-CS routing
source [file join [file dirname [info script]] setup.tcl]
load_stage $flow(build)/4_cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_dont_use $flow(dont_use)

# Route signals on Metal2 to Metal5 and clocks from Metal3, leaving TopMetal1 to the grid
set_routing_layers -signal $flow(route_bottom)-$flow(route_top) -clock $flow(clock_bottom)-$flow(route_top)

# Reserve track capacity where the router needs it
# Metal2 carries most pin access, and a crowded Metal2 slows detailed routing
# more than anything else, so global routing leaves half of it free. Metal5 is
# the only layer over the memories and keeps nearly all of its tracks.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

# Route globally, leaving the last overflow to the detailed router
# The gcells on the memories' edges at the channel mouths have no horizontal
# track below Metal5, and a few hundred nets cross them. The overflow is
# reported and detailed routing clears it or fails on it.
global_route -congestion_report_file $flow(reports)/5_congestion.rpt -allow_congestion

# Repair timing on the global routes, then legalize and reroute only what moved
# Buffers are not removed here, as remove_buffers crashes the global router
# (GlobalRouter::removeNet) once routes exist.
# Buffer the long nets first: the bank outputs toward bin_update and the bus
# to the far macros broke slew and capacitance on the first trial route.
estimate_parasitics -global_routing
repair_design -max_wire_length 600
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_passes 20

# Repair slew and capacitance once more, since setup repair unbuffers
repair_design -max_wire_length 600

# Hold is repaired after the clock tree and, for what routing leaves, by the
# ECO stage on extracted parasitics. On global-route parasitics every hold
# buffer reroutes its nets (1,211 endpoints unrepaired after 30 minutes), and
# a 0.35 ns margin on placement parasitics put in 6,753 buffers.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
global_connect

# Antenna diodes are put in by the ECO stage on the detailed routes
# repair_antennas on the global routes rerouted the congested channel mouths
# for over 15 minutes after putting in 33 diodes.

# Fill the rows before detailed routing, which keeps the fill clean
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route
detailed_route -output_drc $flow(reports)/5_route_drc.rpt -output_maze $flow(reports)/5_route_maze.log -verbose 1

# Report antennas on the detailed routes
# Diodes are not inserted before detailed routing: repair_antennas reroutes
# them incrementally through the congested mouths, which did not end within
# 20 minutes.
check_antennas -report_file $flow(reports)/5_antennas.rpt

# Check and report
estimate_parasitics -global_routing
check_supplies
report_clock_slew 5_route
report_stage_timing 5_route
save_stage 5_route
