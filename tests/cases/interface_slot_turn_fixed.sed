# port 0 always takes the freed slot when both ports wait
s/priority_1 <= slot_wanted\[1\] & (~slot_wanted\[0\] | favor_1);/priority_1 <= slot_wanted[1] \& ~slot_wanted[0];/
