# Cleavers-CS flow settings
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/repair.tcl

# Paths
set flow(design) cleavers_cs
set flow(build) [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/cleavers_cs"}]
set flow(reports) $flow(build)/reports
set flow(kit) [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit"}]/ihp
set flow(sdc) constraints/cleavers_cs_flow.sdc
file mkdir $flow(reports)

# Kit views and corners
set flow(macros) {RM_IHPSG13_1P_512x64_c2_bm_bist}
set flow(corners) {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set flow(report_corner) slow

# Routing layers, with TopMetal2 left to the chip
set flow(signal_layers) {Metal1 Metal2 Metal3 Metal4 Metal5}
set flow(route_bottom) Metal2
set flow(route_top) Metal5
set flow(clock_bottom) Metal3

# Cells
set flow(site) CoreSite
set flow(dont_use) {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set flow(tie_high) sg13g2_tiehi/L_HI
set flow(tie_low) sg13g2_tielo/L_LO

# Use four threads, leaving the other cores to the rest of the team
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
