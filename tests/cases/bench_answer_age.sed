s/assign ahead\[row\]\[column\] = ~older\[pair_index(column, row)\];/assign ahead[row][column] = (row == 8 \&\& column == 7) ? 1'b0 : ~older[pair_index(column, row)];/
