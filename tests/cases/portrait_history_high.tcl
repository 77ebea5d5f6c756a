# u_lht0 asked to stand 40 um under the core top, where the floorplan puts it 37.6 um under
set macro_top_clearance {u_lht0 40.0 u_lht1 37.6}
