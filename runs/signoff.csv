name,figure,value
dwb,hold_slack_ns,0.002209
dwb,period_ns,1
dwb,power_mw,171.332
dwb,setup_slack_ns,0.060634
dwb,wire_length_um,1.10667e+06
