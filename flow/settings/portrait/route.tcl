set route_hold_margin 3
set route_repair_options $repair_few_cells

# Global routes foretell the routed slew closely, and the few pins that still
# miss 75 ps after detailed routing are repaired on the routed layout.
set route_slew_margin 5

# P1 rewires the D pins of the first five flops and reads the outputs of the
# others, in metal below M6, so their nets are routed there in P0 already.
set stepping_pins {
  {u_lookup.f4_decide[0]$_DFF_P_} D
  {u_lookup.f4_decide[1]$_DFF_P_} D
  {u_lookup.f4_decide[2]$_DFF_P_} D
  {u_lookup.f4_decide[3]$_DFF_P_} D
  {u_registers.acknowledge_data[0]$_DFFE_PP_} D
  {u_lookup.f3_confidence[3]$_DFF_P_} QN
  {u_lookup.f3_hit[0]$_DFF_P_} QN
  {u_lookup.f3_active[0]$_DFF_P_} QN
  {u_lookup.f3_confidence[7]$_DFF_P_} QN
  {u_lookup.f3_hit[1]$_DFF_P_} QN
  {u_lookup.f3_active[1]$_DFF_P_} QN
  {u_lookup.f3_confidence[11]$_DFF_P_} QN
  {u_lookup.f3_hit[2]$_DFF_P_} QN
  {u_lookup.f3_active[2]$_DFF_P_} QN
  {u_lookup.f3_confidence[15]$_DFF_P_} QN
  {u_lookup.f3_hit[3]$_DFF_P_} QN
  {u_lookup.f3_active[3]$_DFF_P_} QN
  {u_registers.ctrl[0]$_SDFFE_PP1P_} QN
  {u_registers.ctrl[1]$_SDFFE_PP1P_} QN
}
set stepping_layers M2-M5
