0,/^\( *\)INVx\([0-9]*\)_ASAP7_75t_\(L\|R\|SL\) /s//\1BUFx2_ASAP7_75t_\3 /
