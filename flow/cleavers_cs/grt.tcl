# Cleavers-CS global routing and repair on the global routes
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

# Keep Metal2 to Metal4 off the memories
# The macros' Metal4 obstructions leave 3 um gaps that hold their VDD! and
# VSS! pins, so global routing counted free Metal4 tracks there, sent
# vertical wires across the stacks, and detailed routing met about 1,500
# Metal4 shorts with those pins that it could not clear.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  foreach layer {Metal2 Metal3 Metal4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

# Route globally, leaving the last overflow to the detailed router
# Each channel's nets leave it through its mouth on Metal3 and Metal5. Any
# overflow is reported, and detailed routing clears it or fails on it.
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

# Repair again on the legalized cells and their new routes
# Legalizing the repair buffers moved cells up to 208 um and rerouted the
# bin write bus through a channel mouth, which took setup from -0.46 to
# -2.0 ns on the first trial of this stage.
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_legalized
repair_design -max_wire_length 600
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_passes 10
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

# Report and save the globally routed database
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
save_stage 5_1_grt
