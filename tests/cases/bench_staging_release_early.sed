# a beat in a staging entry no longer holds its slot busy
/entry_valid\[port\]\[bank\]\[entry\] && entry_address/,/end/s/staging_busy_next\[slot\] = 1'b1;/staging_busy_next[slot] = 1'b0;/
