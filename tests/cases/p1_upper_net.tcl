# one spare inverter reading the held write data bit 0 on its own net, whose wiring reaches M6 and M7
use_spare {spare_0_3_invx1_1} INVx1_ASAP7_75t_L {A {old _44425_ Y} Y {new case_upper}}
