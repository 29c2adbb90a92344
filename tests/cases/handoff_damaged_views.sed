# abstract without its last scan output
/^  PIN scan_out\[15\]$/,/^  END scan_out\[15\]$/d
# fast model whose descriptor valid leaves 2 ns after the clock, as if written with the slow corner loaded
/^    pin("dsc_valid") {$/,/^    }$/s/values("[0-9.]*/values("2000.0/
# pin table with one ingest pin moved to y = 150 um, off its place in the layout
/^ing0_tdata\[7\],/s/,[0-9.]*$/,150.000/
# shift model whose scan_en arcs are taken against the reset instead of the clock
/^    pin("scan_en") {$/,/^    }$/s/related_pin : "clk"/related_pin : "rst_n"/
# shift constraints that hold scan_en at 1
/^create_clock -name clk -period 10000/a set_case_analysis 1 [get_ports {scan_en}]
