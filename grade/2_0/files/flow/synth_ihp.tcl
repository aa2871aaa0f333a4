# IHP SG13G2 synthesis, release 2.0 at 8.138 ns
yosys -import
set flow_dir [file dirname [info script]]
source [file join $flow_dir lib synth.tcl]

set kit $::env(KIT)/ihp
lassign [design_files $::env(DESIGN_JSON)] top files
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  set parameters [list -G LANES=$::env(LANES)]
}
file mkdir $::env(WORK)

# Scan flops come in at the floorplan, and the clock gates only from the RTL wrapper.
set options [dict create \
  parameters $parameters \
  units {smp_fifo smp_window code_table corr_lane corr_sched bin_update bin_bank
         cand_sorter cand_capture confirm cmd_link rpt_link search_ctrl} \
  cell_libs [list $kit/sg13g2_stdcell_slow_1p08V_125C.lib $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib] \
  map_lib $kit/sg13g2_stdcell_slow_1p08V_125C.lib \
  dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn*} \
  extra_maps {+/choices/kogge-stone.v} \
  abc_script [file join $flow_dir abc.script] \
  abc_driver sg13g2_buf_4 \
  abc_load 6.0 \
  period_ps 8138 \
  tie_high {sg13g2_tiehi L_HI} \
  tie_low {sg13g2_tielo L_LO} \
  buffer {sg13g2_buf_1 A X} \
  work $::env(WORK) \
  netlist $::env(NETLIST)]

synthesize $top $files $options
