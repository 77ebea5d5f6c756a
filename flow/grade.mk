# The 1,066.67 MHz speed grade: the same RTL synthesized and laid out anew at
# its own constraints, in A0's outline and pins.
GRADE_OUT ?= build/g1066
GRADE_SYNTH_OUT ?= build/g1066-synth
GRADE_MAKE = BPU_VARIANT=1066 $(MAKE) --no-print-directory FLOW_OUT=$(GRADE_OUT) SYNTH_OUT=$(GRADE_SYNTH_OUT) \
  NETLIST=$(GRADE_SYNTH_OUT)/bonito_bpu.v PLACED_NETLIST=$(GRADE_OUT)/place.v \
  GRADE_SETTINGS=flow/settings/1066 GRADE_PIN_SOURCE=$(FLOW_OUT)/floorplan.def

.PHONY: grade grade-synth grade-place grade-cts grade-route grade-final signoff-1066

grade: $(FLOW_OUT)/floorplan.odb
	$(GRADE_MAKE) gds

grade-synth:
	$(GRADE_MAKE) synth

grade-place grade-cts grade-route grade-final: grade-%: $(FLOW_OUT)/floorplan.odb
	$(GRADE_MAKE) $*

signoff-1066: grade
	signoff run signoff/bonito_bpu_1066.toml --out build/signoff/g1066 $(SIGNOFF_FLAGS)
