# registers whose next state the counter patch changes
u_config.first_bad*
u_config.second_counter_write*
u_config.count_low[*
u_config.count_carry[*
u_config.count_high[*
u_config.count_low_seen[*
