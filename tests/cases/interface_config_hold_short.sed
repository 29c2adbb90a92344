s/config_hold <= 3'd4;/config_hold <= 3'd1;/
