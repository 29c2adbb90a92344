s/\.D(metal1_count_errors_next)/.D(metal1_count_errors_kept)/
