set rail_width 0.018
set m5_strap {0.12 2.16 0.072}
set m6_strap {0.288 4.32 0.096}
set m7_strap {0.544 8.64 0.128}
set m6_m7_cut_pitch {0.34 0.08}
