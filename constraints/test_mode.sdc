# Test pins

# Hold test_mode and scan_en constant in each sign-off mode. In the functional
# mode this keeps the raw resets at their synchronizers and the scan enables off,
# and in shift it selects the reset bypass and the scan path.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}
