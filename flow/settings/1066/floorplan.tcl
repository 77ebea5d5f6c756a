# A0's pins; the outline follows from the unchanged sizes above
set pin_source build/flow/floorplan.def

# The clock gates' enables come from rst_n at 500 ps, and their clock pins
# lead the flops by the gate and its own tree, so they take the fastest gate.
set clock_gate_flavour SL
