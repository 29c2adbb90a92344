# bit 10 of the error counter's high half stuck at 0
s/count_high\[counter\] <= count_high\[counter\] + 16'(count_carry\[counter\]);/count_high[counter] <= (count_high[counter] + 16'(count_carry[counter])) \& ~(16'(counter == 2) << 10);/
