# The P1 change on P0's routed netlist, for flow/eco_spares.py, which maps it
# onto spare cells. References: {old CELL PIN} is the net on a pin of P0,
# {new CELL PIN} a net of the change. The proofs of the routed P1 against its
# patched RTL check it.

# OVERRIDE at 0x009, set by rst_n, written from the held data bit 0. The
# address decode shares FREEZE's terms and the base's term for bits 1 and 0.
# Address bit 3 and data bit 0 are read at their flops, whose outputs have
# more room under the transition limit than the base's inverters after them.
patch_cell p1_bit3 INVx1_ASAP7_75t_R {A {old {u_registers.access_address[3]$_DFFE_PP_} QN}}
patch_cell p1_at_override AND5x1_ASAP7_75t_R {A {old _44117_ Y} B {old _44101_ Y} C {old _44118_ Y} D {new p1_bit3 Y} E {old {u_registers.access_address[2]$_DFFE_PP_} QN}}
patch_cell p1_write_override AND3x1_ASAP7_75t_R {A {old rebuffer154 Y} B {old _44427_ Y} C {new p1_at_override Y}}
patch_cell p1_keep INVx1_ASAP7_75t_R {A {new p1_write_override Y}}
patch_cell p1_early INVx1_ASAP7_75t_R {A {new {u_registers.early_override$_SDFFE_PP1P_} QN}}
patch_cell p1_data0 INVx1_ASAP7_75t_R {A {old {u_registers.access_data[0]$_DFFE_PP_} QN}}
patch_cell p1_loaded AO22x1_ASAP7_75t_R {A1 {new p1_write_override Y} A2 {new p1_data0 Y} B1 {new p1_keep Y} B2 {new p1_early Y}}
patch_cell p1_reset INVx1_ASAP7_75t_R {A {old load_slew12852 Y}}
patch_cell p1_override_next OR2x2_ASAP7_75t_R {A {new p1_reset Y} B {new p1_loaded Y}}
patch_state {u_registers.early_override$_SDFFE_PP1P_} DFFHQNx1_ASAP7_75t_R {D {new p1_override_next Y}}

# read data bit 0: ID's revision bit, and OVERRIDE outside the map
patch_cell p1_at_id AND5x1_ASAP7_75t_R {A {old _44117_ Y} B {old _44121_ Y} C {old _44118_ Y} D {old {u_registers.access_address[3]$_DFFE_PP_} QN} E {old {u_registers.access_address[2]$_DFFE_PP_} QN}}
patch_cell p1_read_override AND2x2_ASAP7_75t_R {A {new p1_at_override Y} B {new p1_early Y}}
patch_cell p1_read_select OR2x2_ASAP7_75t_R {A {new p1_at_id Y} B {new p1_read_override Y}}
patch_cell p1_read_term AND3x1_ASAP7_75t_R {A {old rebuffer154 Y} B {old {u_registers.access_write$_DFFE_PP_} QN} C {new p1_read_select Y}}
patch_cell p1_read_data OR2x2_ASAP7_75t_R {A {old {u_registers.acknowledge_data[0]$_DFFE_PP_} D} B {new p1_read_term Y}}
patch_rewire {u_registers.acknowledge_data[0]$_DFFE_PP_} D {old {u_registers.acknowledge_data[0]$_DFFE_PP_} D} {new p1_read_data Y}

# A slot decided at confidence 15 before stays decided, and one that hits
# with confidence 8 or more is decided too while OVERRIDE and CTRL allow it.
patch_cell p1_enable_n OR3x1_ASAP7_75t_R {A {new {u_registers.early_override$_SDFFE_PP1P_} QN} B {old {u_registers.ctrl[0]$_SDFFE_PP1P_} QN} C {old {u_registers.ctrl[1]$_SDFFE_PP1P_} QN}}
patch_cell p1_term_0 NOR4xp25_ASAP7_75t_R {A {old {u_lookup.f3_confidence[3]$_DFF_P_} QN} B {old {u_lookup.f3_hit[0]$_DFF_P_} QN} C {old {u_lookup.f3_active[0]$_DFF_P_} QN} D {new p1_enable_n Y}}
patch_cell p1_decide_0 OR2x2_ASAP7_75t_R {A {old {u_lookup.f4_decide[0]$_DFF_P_} D} B {new p1_term_0 Y}}
patch_rewire {u_lookup.f4_decide[0]$_DFF_P_} D {old {u_lookup.f4_decide[0]$_DFF_P_} D} {new p1_decide_0 Y}
patch_cell p1_term_1 NOR4xp25_ASAP7_75t_R {A {old {u_lookup.f3_confidence[7]$_DFF_P_} QN} B {old {u_lookup.f3_hit[1]$_DFF_P_} QN} C {old {u_lookup.f3_active[1]$_DFF_P_} QN} D {new p1_enable_n Y}}
patch_cell p1_decide_1 OR2x2_ASAP7_75t_R {A {old {u_lookup.f4_decide[1]$_DFF_P_} D} B {new p1_term_1 Y}}
patch_rewire {u_lookup.f4_decide[1]$_DFF_P_} D {old {u_lookup.f4_decide[1]$_DFF_P_} D} {new p1_decide_1 Y}
patch_cell p1_term_2 NOR4xp25_ASAP7_75t_R {A {old {u_lookup.f3_confidence[11]$_DFF_P_} QN} B {old {u_lookup.f3_hit[2]$_DFF_P_} QN} C {old {u_lookup.f3_active[2]$_DFF_P_} QN} D {new p1_enable_n Y}}
patch_cell p1_decide_2 OR2x2_ASAP7_75t_R {A {old {u_lookup.f4_decide[2]$_DFF_P_} D} B {new p1_term_2 Y}}
patch_rewire {u_lookup.f4_decide[2]$_DFF_P_} D {old {u_lookup.f4_decide[2]$_DFF_P_} D} {new p1_decide_2 Y}
patch_cell p1_term_3 NOR4xp25_ASAP7_75t_R {A {old {u_lookup.f3_confidence[15]$_DFF_P_} QN} B {old {u_lookup.f3_hit[3]$_DFF_P_} QN} C {old {u_lookup.f3_active[3]$_DFF_P_} QN} D {new p1_enable_n Y}}
patch_cell p1_decide_3 OR2x2_ASAP7_75t_R {A {old {u_lookup.f4_decide[3]$_DFF_P_} D} B {new p1_term_3 Y}}
patch_rewire {u_lookup.f4_decide[3]$_DFF_P_} D {old {u_lookup.f4_decide[3]$_DFF_P_} D} {new p1_decide_3 Y}
