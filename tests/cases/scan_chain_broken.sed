# the scan input of the ENABLE register stitched to the scan enable in place of the previous flop
/^ SDFH[^ ]* \\u_config\.enable\$_SDFFE_PP0P_ /,/;$/s/\.SI([^)]*)/.SI(scan_en)/
