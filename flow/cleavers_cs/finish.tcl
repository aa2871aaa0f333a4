# Cleavers-CS final views
source [file join [file dirname [info script]] setup.tcl]
# Start from the ECO stage's database, or from routing where no ECO stage has run
set start [expr {[file exists $flow(build)/5_3_eco.odb] ? "5_3_eco" : "5_2_route"}]
load_stage $flow(build)/$start.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# Write the database, the netlist and the DEF
# They are written ahead of extraction, because extract_parasitics drops the
# router's patches from the database.
save_stage 6_final
write_verilog $flow(build)/6_final.v
write_def $flow(build)/6_final.def

# Time on extracted parasitics at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $flow(build)/6_final.spef
read_spef $flow(build)/6_final.spef
check_constraints
check_macros
check_supplies
report_stage_timing 6_final

# Stream out with the cells' and the memory's own layouts
# The DEF reader takes relative LEF paths from the DEF's folder, so every path is absolute.
set kit [file normalize $flow(kit)]
set build [file normalize $flow(build)]
set lefs [join [list $kit/sg13g2_tech.lef $kit/sg13g2_stdcell.lef {*}[lmap macro $flow(macros) { string cat $kit/$macro.lef }]] ,]
set layouts [join [list $kit/sg13g2_stdcell.gds {*}[lmap macro $flow(macros) { string cat $kit/$macro.gds }]] ,]
exec klayout -zz -rd def=$build/6_final.def -rd lefs=$lefs -rd gds=$layouts \
  -rd map=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map -rd out=$build/6_final.gds \
  -r $flow_dir/def2gds.py >@ stdout 2>@ stderr
