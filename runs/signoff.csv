name,figure,value
dwb,bench_bank0_latency_cycles,10
dwb,bench_bank1_latency_cycles,10
dwb,bench_bank2_latency_cycles,10
dwb,bench_bank3_latency_cycles,10
dwb,bench_bank4_latency_cycles,10
dwb,bench_bank5_latency_cycles,10
dwb,bench_bank6_latency_cycles,10
dwb,bench_bank7_latency_cycles,10
dwb,bench_cycles,13489
dwb,bench_descriptor_latency_cycles,10
dwb,bench_ingest_beats_per_kcycle,2000
dwb,bench_invalidation_descriptor_held_per_kcycle,1000
dwb,bench_invalidation_one_bank_per_kcycle,499
dwb,bench_invalidation_spread_per_kcycle,1000
dwb,bench_invalidation_spread_with_ingest_per_kcycle,1000
dwb,cell_area_um2,15604.2
dwb,core_area_um2,71084.3
dwb,die_area_um2,72285.4
dwb,excepted_endpoints,0
dwb,exceptions,1
dwb,hold_slack_ns,0.005065
dwb,period_ns,1
dwb,power_mw,170.246
dwb,setup_slack_ns,0.049258
dwb,synth_cells,67842
dwb,timed_endpoints,131311
dwb,wire_length_um,1.09598e+06
dwb-1100mhz,bench_bank0_latency_cycles,10
dwb-1100mhz,bench_bank1_latency_cycles,10
dwb-1100mhz,bench_bank2_latency_cycles,10
dwb-1100mhz,bench_bank3_latency_cycles,10
dwb-1100mhz,bench_bank4_latency_cycles,10
dwb-1100mhz,bench_bank5_latency_cycles,10
dwb-1100mhz,bench_bank6_latency_cycles,10
dwb-1100mhz,bench_bank7_latency_cycles,10
dwb-1100mhz,bench_cycles,13489
dwb-1100mhz,bench_descriptor_latency_cycles,10
dwb-1100mhz,bench_ingest_beats_per_kcycle,2000
dwb-1100mhz,bench_invalidation_descriptor_held_per_kcycle,1000
dwb-1100mhz,bench_invalidation_one_bank_per_kcycle,499
dwb-1100mhz,bench_invalidation_spread_per_kcycle,1000
dwb-1100mhz,bench_invalidation_spread_with_ingest_per_kcycle,1000
dwb-1100mhz,cell_area_um2,15844.6
dwb-1100mhz,core_area_um2,71084.3
dwb-1100mhz,die_area_um2,72285.4
dwb-1100mhz,excepted_endpoints,0
dwb-1100mhz,exceptions,1
dwb-1100mhz,hold_slack_ns,0.008091
dwb-1100mhz,period_ns,0.909
dwb-1100mhz,power_mw,180.325
dwb-1100mhz,setup_slack_ns,0.02057
dwb-1100mhz,synth_cells,68118
dwb-1100mhz,timed_endpoints,131316
dwb-1100mhz,wire_length_um,1.10157e+06
dwb-1100mhz-metal1,bench_bank0_latency_cycles,10
dwb-1100mhz-metal1,bench_bank1_latency_cycles,10
dwb-1100mhz-metal1,bench_bank2_latency_cycles,10
dwb-1100mhz-metal1,bench_bank3_latency_cycles,10
dwb-1100mhz-metal1,bench_bank4_latency_cycles,10
dwb-1100mhz-metal1,bench_bank5_latency_cycles,10
dwb-1100mhz-metal1,bench_bank6_latency_cycles,10
dwb-1100mhz-metal1,bench_bank7_latency_cycles,10
dwb-1100mhz-metal1,bench_cycles,13489
dwb-1100mhz-metal1,bench_descriptor_latency_cycles,10
dwb-1100mhz-metal1,bench_ingest_beats_per_kcycle,2000
dwb-1100mhz-metal1,bench_invalidation_descriptor_held_per_kcycle,1000
dwb-1100mhz-metal1,bench_invalidation_one_bank_per_kcycle,499
dwb-1100mhz-metal1,bench_invalidation_spread_per_kcycle,1000
dwb-1100mhz-metal1,bench_invalidation_spread_with_ingest_per_kcycle,1000
dwb-1100mhz-metal1,cell_area_um2,16041.1
dwb-1100mhz-metal1,core_area_um2,71084.3
dwb-1100mhz-metal1,die_area_um2,72285.4
dwb-1100mhz-metal1,excepted_endpoints,0
dwb-1100mhz-metal1,exceptions,2
dwb-1100mhz-metal1,hold_slack_ns,0.007425
dwb-1100mhz-metal1,period_ns,0.909
dwb-1100mhz-metal1,power_mw,180.723
dwb-1100mhz-metal1,setup_slack_ns,0.00873
dwb-1100mhz-metal1,synth_cells,68612
dwb-1100mhz-metal1,timed_endpoints,106678
dwb-1100mhz-metal1,wire_length_um,1.10514e+06
dwb-1100mhz-rev2,bench_bank0_latency_cycles,10
dwb-1100mhz-rev2,bench_bank1_latency_cycles,10
dwb-1100mhz-rev2,bench_bank2_latency_cycles,10
dwb-1100mhz-rev2,bench_bank3_latency_cycles,10
dwb-1100mhz-rev2,bench_bank4_latency_cycles,10
dwb-1100mhz-rev2,bench_bank5_latency_cycles,10
dwb-1100mhz-rev2,bench_bank6_latency_cycles,10
dwb-1100mhz-rev2,bench_bank7_latency_cycles,10
dwb-1100mhz-rev2,bench_cycles,13489
dwb-1100mhz-rev2,bench_descriptor_latency_cycles,10
dwb-1100mhz-rev2,bench_ingest_beats_per_kcycle,2000
dwb-1100mhz-rev2,bench_invalidation_descriptor_held_per_kcycle,1000
dwb-1100mhz-rev2,bench_invalidation_one_bank_per_kcycle,499
dwb-1100mhz-rev2,bench_invalidation_spread_per_kcycle,1000
dwb-1100mhz-rev2,bench_invalidation_spread_with_ingest_per_kcycle,1000
dwb-1100mhz-rev2,cell_area_um2,15747.3
dwb-1100mhz-rev2,core_area_um2,71084.3
dwb-1100mhz-rev2,die_area_um2,72285.4
dwb-1100mhz-rev2,excepted_endpoints,0
dwb-1100mhz-rev2,exceptions,1
dwb-1100mhz-rev2,hold_slack_ns,0.00722
dwb-1100mhz-rev2,period_ns,0.909
dwb-1100mhz-rev2,power_mw,180.053
dwb-1100mhz-rev2,setup_slack_ns,0.017145
dwb-1100mhz-rev2,synth_cells,68612
dwb-1100mhz-rev2,timed_endpoints,131765
dwb-1100mhz-rev2,wire_length_um,1.12272e+06
dwb-1100mhz-rev3,bench_bank0_latency_cycles,10
dwb-1100mhz-rev3,bench_bank1_latency_cycles,10
dwb-1100mhz-rev3,bench_bank2_latency_cycles,10
dwb-1100mhz-rev3,bench_bank3_latency_cycles,10
dwb-1100mhz-rev3,bench_bank4_latency_cycles,10
dwb-1100mhz-rev3,bench_bank5_latency_cycles,10
dwb-1100mhz-rev3,bench_bank6_latency_cycles,10
dwb-1100mhz-rev3,bench_bank7_latency_cycles,10
dwb-1100mhz-rev3,bench_cycles,13489
dwb-1100mhz-rev3,bench_descriptor_latency_cycles,10
dwb-1100mhz-rev3,bench_ingest_beats_per_kcycle,2000
dwb-1100mhz-rev3,bench_invalidation_descriptor_held_per_kcycle,1000
dwb-1100mhz-rev3,bench_invalidation_one_bank_per_kcycle,499
dwb-1100mhz-rev3,bench_invalidation_spread_per_kcycle,1000
dwb-1100mhz-rev3,bench_invalidation_spread_with_ingest_per_kcycle,1000
dwb-1100mhz-rev3,cell_area_um2,15736.8
dwb-1100mhz-rev3,core_area_um2,71084.3
dwb-1100mhz-rev3,die_area_um2,72285.4
dwb-1100mhz-rev3,excepted_endpoints,0
dwb-1100mhz-rev3,exceptions,1
dwb-1100mhz-rev3,hold_slack_ns,0.004594
dwb-1100mhz-rev3,period_ns,0.909
dwb-1100mhz-rev3,power_mw,180.148
dwb-1100mhz-rev3,setup_slack_ns,0.031578
dwb-1100mhz-rev3,synth_cells,68147
dwb-1100mhz-rev3,timed_endpoints,131810
dwb-1100mhz-rev3,wire_length_um,1.11081e+06
dwb-1100mhz-rev4,bench_bank0_latency_cycles,10
dwb-1100mhz-rev4,bench_bank1_latency_cycles,10
dwb-1100mhz-rev4,bench_bank2_latency_cycles,10
dwb-1100mhz-rev4,bench_bank3_latency_cycles,10
dwb-1100mhz-rev4,bench_bank4_latency_cycles,10
dwb-1100mhz-rev4,bench_bank5_latency_cycles,10
dwb-1100mhz-rev4,bench_bank6_latency_cycles,10
dwb-1100mhz-rev4,bench_bank7_latency_cycles,10
dwb-1100mhz-rev4,bench_cycles,13489
dwb-1100mhz-rev4,bench_descriptor_latency_cycles,10
dwb-1100mhz-rev4,bench_ingest_beats_per_kcycle,2000
dwb-1100mhz-rev4,bench_invalidation_descriptor_held_per_kcycle,1000
dwb-1100mhz-rev4,bench_invalidation_one_bank_per_kcycle,499
dwb-1100mhz-rev4,bench_invalidation_spread_per_kcycle,1000
dwb-1100mhz-rev4,bench_invalidation_spread_with_ingest_per_kcycle,1000
dwb-1100mhz-rev4,cell_area_um2,15713.2
dwb-1100mhz-rev4,core_area_um2,71084.3
dwb-1100mhz-rev4,die_area_um2,72285.4
dwb-1100mhz-rev4,excepted_endpoints,0
dwb-1100mhz-rev4,exceptions,1
dwb-1100mhz-rev4,hold_slack_ns,0.008308
dwb-1100mhz-rev4,period_ns,0.909
dwb-1100mhz-rev4,power_mw,179.918
dwb-1100mhz-rev4,setup_slack_ns,0.037076
dwb-1100mhz-rev4,synth_cells,68022
dwb-1100mhz-rev4,timed_endpoints,131815
dwb-1100mhz-rev4,wire_length_um,1.09992e+06
dwb-1100mhz-spare,bench_bank0_latency_cycles,10
dwb-1100mhz-spare,bench_bank1_latency_cycles,10
dwb-1100mhz-spare,bench_bank2_latency_cycles,10
dwb-1100mhz-spare,bench_bank3_latency_cycles,10
dwb-1100mhz-spare,bench_bank4_latency_cycles,10
dwb-1100mhz-spare,bench_bank5_latency_cycles,10
dwb-1100mhz-spare,bench_bank6_latency_cycles,10
dwb-1100mhz-spare,bench_bank7_latency_cycles,10
dwb-1100mhz-spare,bench_cycles,13489
dwb-1100mhz-spare,bench_descriptor_latency_cycles,10
dwb-1100mhz-spare,bench_ingest_beats_per_kcycle,2000
dwb-1100mhz-spare,bench_invalidation_descriptor_held_per_kcycle,1000
dwb-1100mhz-spare,bench_invalidation_one_bank_per_kcycle,499
dwb-1100mhz-spare,bench_invalidation_spread_per_kcycle,1000
dwb-1100mhz-spare,bench_invalidation_spread_with_ingest_per_kcycle,1000
dwb-1100mhz-spare,cell_area_um2,16041.1
dwb-1100mhz-spare,core_area_um2,71084.3
dwb-1100mhz-spare,die_area_um2,72285.4
dwb-1100mhz-spare,excepted_endpoints,0
dwb-1100mhz-spare,exceptions,1
dwb-1100mhz-spare,hold_slack_ns,0.007425
dwb-1100mhz-spare,period_ns,0.909
dwb-1100mhz-spare,power_mw,180.723
dwb-1100mhz-spare,setup_slack_ns,0.004173
dwb-1100mhz-spare,synth_cells,68118
dwb-1100mhz-spare,timed_endpoints,131760
dwb-1100mhz-spare,wire_length_um,1.10503e+06
dwb-eco1,bench_bank0_latency_cycles,10
dwb-eco1,bench_bank1_latency_cycles,10
dwb-eco1,bench_bank2_latency_cycles,10
dwb-eco1,bench_bank3_latency_cycles,10
dwb-eco1,bench_bank4_latency_cycles,10
dwb-eco1,bench_bank5_latency_cycles,10
dwb-eco1,bench_bank6_latency_cycles,10
dwb-eco1,bench_bank7_latency_cycles,10
dwb-eco1,bench_cycles,13489
dwb-eco1,bench_descriptor_latency_cycles,10
dwb-eco1,bench_ingest_beats_per_kcycle,2000
dwb-eco1,bench_invalidation_descriptor_held_per_kcycle,1000
dwb-eco1,bench_invalidation_one_bank_per_kcycle,499
dwb-eco1,bench_invalidation_spread_per_kcycle,1000
dwb-eco1,bench_invalidation_spread_with_ingest_per_kcycle,1000
dwb-eco1,cell_area_um2,15631.2
dwb-eco1,core_area_um2,71084.3
dwb-eco1,die_area_um2,72285.4
dwb-eco1,excepted_endpoints,0
dwb-eco1,exceptions,2
dwb-eco1,hold_slack_ns,0.005087
dwb-eco1,period_ns,1
dwb-eco1,power_mw,170.25
dwb-eco1,setup_slack_ns,0.048722
dwb-eco1,synth_cells,68573
dwb-eco1,timed_endpoints,106380
dwb-eco1,wire_length_um,1.09869e+06
