# one spare inverter reading the output of a lookup tag register, whose net reaches M6 and M7
use_spare {spare_0_3_invx1_1} INVx1_ASAP7_75t_L {A {old {u_lookup.f3_tag[13]$_DFF_P_} QN} Y {new case_upper}}
