set mode shift

# Shift mode: every scan flop takes its scan input, and test_mode holds the
# clock gates open and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] das_partition.sdc]
