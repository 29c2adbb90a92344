# the scan enable of the ENABLE register tied low, so it captures its data input in shift mode
/^ SDFH[^ ]* \\u_config\.enable\$_SDFFE_PP0P_ /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
