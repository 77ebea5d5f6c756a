# The simulator compiles and runs in one call, in four states, and exits 1 on $error.
# $(call simulate,TOP,INCLUDE_DIRS,FILES,CELL_LIBRARIES,LOG)
simulate = $(SIM) sim --top $(1) $(addprefix -I ,$(2)) $(3) $(addprefix -v ,$(4)) > $(5) 2>&1
