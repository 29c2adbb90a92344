# the upper SRAM of every buffer bank selected in every cycle
/u_sram_high/,/);/s/\.select     (select),/.select     (1'b1),/
