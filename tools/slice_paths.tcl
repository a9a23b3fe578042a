# laypnr: logic, wire and skew of each failing register path, with those within 20 ps of failing
report_failing_paths -slack_max 20 -max_count 100 -file $::env(SLICE_PATHS)
