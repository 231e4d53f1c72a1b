set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Functional mode holds both test inputs at 0.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here .. derates.sdc]
source [file join $here .. boundary.sdc]
source [file join $here .. ports.sdc]
