# a last beat behind a block's first beat at the head is missed, so port 0 leaves the next answer uncounted
s/assign behind_last = (skid_count == 2'd2) \& skid_entry\[~skid_read_pointer\]\[320\];/assign behind_last = 1'b0 \& skid_entry[~skid_read_pointer][320];/
