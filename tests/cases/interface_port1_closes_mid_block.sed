s/assign ready_enable = (PORT == 0) | enable | pin_in_packet_next;/assign ready_enable = (PORT == 0) | enable;/
