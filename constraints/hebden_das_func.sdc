set mode func

# Functional mode: scan shift is off and the clock gates and reset bypass
# follow their functional inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] hebden_das.sdc]
