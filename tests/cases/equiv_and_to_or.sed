0,/^\( *\)AND2x2_ASAP7_75t_\(L\|R\|SL\) /s//\1OR2x2_ASAP7_75t_\2 /
