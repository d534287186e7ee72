# Failing paths by register, with the share of logic, wire and skew
report_failing_paths -format tsv -slack_max 0.5 -max_count 40 -file $::env(RESULTS_DIR)/failing_paths_$::mode.tsv
