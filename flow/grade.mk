# The 1,066.67 MHz speed grade: the same RTL synthesized and laid out anew at
# its own constraints, in A0's outline and pins. Its layout starts from the
# synthesized netlist with the cells that have two inputs on one net replaced
# (flow/untie.py).
GRADE_OUT ?= build/g1066
GRADE_SYNTH_OUT ?= build/g1066-synth
GRADE_SIGNOFF_OUT ?= build/signoff/g1066
GRADE_MAKE = BPU_VARIANT=1066 $(MAKE) --no-print-directory FLOW_OUT=$(GRADE_OUT) SYNTH_OUT=$(GRADE_SYNTH_OUT) \
  NETLIST=$(GRADE_OUT)/untied.v UNTIE_SOURCE=$(GRADE_SYNTH_OUT)/bonito_bpu.v PLACED_NETLIST=$(GRADE_OUT)/place.v \
  GRADE_SETTINGS=flow/settings/1066 GRADE_PIN_SOURCE=$(FLOW_OUT)/floorplan.def

.PHONY: grade grade-synth grade-place grade-cts grade-route grade-final signoff-1066 checks-1066 routed-picture-1066

grade: $(FLOW_OUT)/floorplan.odb
	$(GRADE_MAKE) gds

grade-synth:
	$(GRADE_MAKE) synth

grade-place grade-cts grade-route grade-final: grade-%: $(FLOW_OUT)/floorplan.odb
	$(GRADE_MAKE) $*

# The grade's frozen table compares it with A0's routed layout.
signoff-1066: grade $(FLOW_OUT)/final.gds
	signoff run signoff/bonito_bpu_1066.toml --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# the own layout checks on the grade's layout
checks-1066: grade
	BPU_VARIANT=1066 $(MAKE) --no-print-directory CHECK_FLOW=$(GRADE_OUT) CHECKS_OUT=build/checks/1066 \
	  CHECK_SETTINGS=flow/settings/1066/cts.tcl check-scan check-clock check-targets check-macro-lead


$(eval $(call layout_views,1066,$(GRADE_OUT)/final.odb,$(GRADE_OUT)/final.gds,$(GRADE_SIGNOFF_OUT)))
$(eval $(call view_checks,1066,$(GRADE_OUT)/final.def,$(GRADE_SIGNOFF_OUT)/report.json,a0))

routed-picture-1066: doc/images/routed_1066.png
doc/images/routed_1066.png: $(GRADE_OUT)/final.def flow/routed_picture.py
	@mkdir -p $(@D)
	DEF=$(GRADE_OUT)/final.def PICTURE=$@ klayout -zz -r flow/routed_picture.py
