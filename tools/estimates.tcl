# Estimates of wires then foretell the extraction of the final database,
# in place of the platform's average values per layer.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
