# Setup repair under ideal clocks changes only the cells of failing paths.
# Left to size every cell together, it met 15 flush to prediction endpoints
# 9 ps short by resizing 9,948 cells and adding 7,626 buffers, and put the
# placed design at 54.6% of the core.
set place_repair_options $repair_few_cells

# The platform's one wire value for every layer reads nets that route on M5
# to M7 up to 12% slow, where the extraction rules price each layer. With
# the platform's value the trial layout stood 0.3 point larger and 29 ps
# worse in setup after the tree.
set estimates_from_extraction_rules 1

# Global placement repairing to 75 ps added 1,341 um2 of buffers on a
# placement that was still spreading, 1.7 times what the final places need.
# At A0's 100 ps it adds about 750, and the tree stage takes the rest down
# to the limit on settled places for about 120.
set place_max_transition 100

# 32 ps of clock uncertainty and the lead that the tree gives each macro at
# SS, about 150 ps for the pattern tables and 100 ps for the others
set place_macro_setup_uncertainty {u_pht* 182 u_* 132}

# One spare cluster at the centre of each of 7 x 12 tiles of the core
# (15.6 x 14.9 um), on two rows. The OA21 has no drive 1 in the library.
set spare_tiles {7 12}
set spare_rows {
  {SDFHx1_ASAP7_75t_L 1 INVx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1}
  {NOR2x1_ASAP7_75t_L 2 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 2}
}

# 15 tiles have no room for a cluster clear of the keep-out, so 69 are
# placed. No cluster stands in a pin channel, so the cells there are held to
# the depth of the channels between the pattern macros (33.6 um) instead of
# the 15 um of the open rows.
set spare_clusters 69
set spare_reach 15.0
set spare_channel_reach 33.6
