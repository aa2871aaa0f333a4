# Hand-off parasitics at one corner
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_SPEF)

# Scale the nominal capacitance as sign-off does, with resistance kept nominal
set cap_scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]

read_db $::env(HANDOFF_DB)

# Set the cut resistances of the technology before extraction
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Scale ground and coupling capacitance alike
if {$cap_scale != 1.0} {
  adjust_rc -res_factor 1.0 -cc_factor $cap_scale -gndc_factor $cap_scale
}

file mkdir [file dirname $out]
write_spef $out.tmp
file rename -force $out.tmp $out
puts "handoff_spef: wrote $out at $corner, capacitance x$cap_scale"
