# every slot decides at confidence 15 alone, whatever OVERRIDE holds
s/^\( *f3_decide\[k\] = \).*;$/\1f3_active[k] \&\& f3_hit[k] \&\& (f3_confidence[k] == 4'd15) \&\& predict_enable \&\& loop_enable;/
