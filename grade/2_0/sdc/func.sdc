# Cleavers-CS release 2.0, functional mode, for sign-off
# Sign-off reads the copy's constraints from the project's root, where the
# relative paths of constraints/cleavers_cs.sdc would reach the tree's
# files at 8.68 ns, so the parts are found beside this file's copy.
set sdc_mode func
set sdc_parts [file normalize [file join [file dirname [file normalize [info script]]] .. .. .. constraints]]
foreach part {clocks test_mode ports sample_link dsp_links scan_ports crossings} {
  source [file join $sdc_parts $part.sdc]
}
