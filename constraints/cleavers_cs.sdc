# Cleavers-CS functional mode
set sdc_mode func
source constraints/clocks.sdc
source constraints/test_mode.sdc
source constraints/ports.sdc
source constraints/sample_link.sdc
source constraints/dsp_links.sdc
source constraints/scan_ports.sdc
source constraints/crossings.sdc
