# no hold on a last beat that brings port 0's answer count from one to two
s/assign hold_on_last = answers_ahead\[1\] | ((answers_ahead == 2'd1) \& ~last_without_answer);/assign hold_on_last = answers_ahead[1] | ((answers_ahead == 2'd1) \& last_without_answer);/
