# abstract without its last scan output
/^  PIN scan_out\[15\]$/,/^  END scan_out\[15\]$/d
# fast model whose descriptor valid leaves 2 ns after the clock, as if written with the slow corner loaded
/^    pin("dsc_valid") {$/,/^    }$/s/values("[0-9.]*/values("2000.0/
