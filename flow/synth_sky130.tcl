# sky130 reference synthesis
yosys -import
set flow_dir [file dirname [info script]]
source [file join $flow_dir lib synth.tcl]

set kit $::env(KIT)/sky130
lassign [design_files $::env(DESIGN_JSON)] top files
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  set parameters [list -G LANES=$::env(LANES)]
}
file mkdir $::env(WORK)

# Take the sky130 leaves in place of the IHP ones
set files [lmap file $files { regsub {(^|/)rtl/ihp/} $file {\1rtl/sky130/} }]
if {[info exists ::env(LEAF_FROM)]} {
  set files [lmap file $files { string map [list $::env(LEAF_FROM) $::env(LEAF_TO)] $file }]
}

set options [dict create \
  parameters $parameters \
  units {smp_fifo smp_window code_table corr_lane corr_sched bin_update bin_bank
         cand_sorter cand_capture confirm cmd_link rpt_link search_ctrl} \
  cell_libs [list $kit/sky130_fd_sc_hd__ss_100C_1v60.lib $kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib] \
  map_lib $kit/sky130_fd_sc_hd__ss_100C_1v60.lib \
  dont_use {*probe* *lpflow* *sdf* *sdlclkp* *dlclkp* *sedfxtp* *dlygate* *clkdlybuf*} \
  extra_maps {+/choices/kogge-stone.v} \
  abc_script [file join $flow_dir abc.script] \
  abc_driver sky130_fd_sc_hd__buf_1 \
  abc_load 5.0 \
  period_ps 8680 \
  tie_high {sky130_fd_sc_hd__conb_1 HI} \
  tie_low {sky130_fd_sc_hd__conb_1 LO} \
  buffer {sky130_fd_sc_hd__buf_4 A X} \
  work $::env(WORK) \
  netlist $::env(NETLIST)]

synthesize $top $files $options
