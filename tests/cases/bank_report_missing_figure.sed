/^FIGURE bank5_latency_cycles /d
