# a removed spare with its tie pins
/^    - spare_10_xnor2_0 XNOR2x1_ASAP7_75t_R + FIXED /d
s/ ( spare_10_xnor2_0 [AB] )//g

# a spare moved one site east
s/^\(    - spare_20_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( \)306126 48600 )/\1306180 48600 )/

# a resized spare
s/^\(    - spare_30_nand2_0 \)NAND2x1_ASAP7_75t_R /\1NAND2x2_ASAP7_75t_R /

# a spare output on an output port's net
s/^\(    - dsc_valid ( PIN dsc_valid )\)/\1 ( spare_05_inv_0 Y )/
