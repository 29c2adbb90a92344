# the SRAMs of every fingerprint bank selected in every cycle
s/assign memory_select = read || write || walking;/assign memory_select = read || 1'b1 || walking;/
