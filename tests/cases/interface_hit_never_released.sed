# the slot of a hit is never released
s/^  assign release_slot = busy & described & ~staging_busy & (~missed | drained);/  assign release_slot = busy \& described \& ~staging_busy \& missed \& drained;/
