# The portrait derivative: C0's function laid out anew in a 1:1.6 portrait
# outline, from the synthesized patched RTL, at the B0 guidance.
PORTRAIT_OUT ?= build/portrait
PORTRAIT_SIGNOFF_OUT ?= build/signoff/portrait

# The netlist is C0's, which the C0 rules synthesize, so the layout's own
# make call must not rebuild it from A0's RTL.
PORTRAIT_MAKE = BPU_VARIANT=portrait $(MAKE) --no-print-directory FLOW_OUT=$(PORTRAIT_OUT) \
  NETLIST=$(C0_SYNTH_OUT)/bonito_bpu.v PLACED_NETLIST=$(PORTRAIT_OUT)/place.v \
  GRADE_SETTINGS=flow/settings/portrait FINAL_FROM=route_eco -o $(C0_SYNTH_OUT)/bonito_bpu.v

.PHONY: portrait portrait-place portrait-cts portrait-route portrait-final signoff-portrait checks-portrait \
  check-floorplan-portrait check-floorplan-portrait-case check-targets-portrait-case routed-picture-portrait \
  congestion-map-portrait

portrait: $(C0_SYNTH_OUT)/done
	$(PORTRAIT_MAKE) gds

portrait-place portrait-cts portrait-route portrait-route_eco portrait-final: portrait-%: $(C0_SYNTH_OUT)/done
	$(PORTRAIT_MAKE) $*

signoff-portrait: portrait $(C0_SRC)/tb.patched
	signoff run signoff/bonito_bpu_portrait.toml --out $(PORTRAIT_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# the own layout checks on the portrait
check-floorplan-portrait: portrait-place
	CHECK_DEF=$(PORTRAIT_OUT)/place.def CHECK_SETTINGS=flow/settings/portrait/floorplan.tcl \
	  $(PNR) -exit scripts/check_floorplan.tcl

checks-portrait: portrait $(C0_SRC)/rtl.patched check-floorplan-portrait check-floorplan-portrait-case check-targets-portrait-case
	BPU_VARIANT=portrait $(MAKE) --no-print-directory CHECK_FLOW=$(PORTRAIT_OUT) \
	  CHECKS_OUT=build/checks/portrait CHECK_RTL="$(C0_RTL)" CHECK_SETTINGS=flow/settings/portrait/cts.tcl \
	  check-scan check-clock check-targets check-macro-lead check-spares check-spares-case

routed-picture-portrait: doc/images/routed_portrait.png
doc/images/routed_portrait.png: $(PORTRAIT_OUT)/final.def flow/routed_picture.py
	@mkdir -p $(@D)
	DEF=$(PORTRAIT_OUT)/final.def PICTURE=$@ klayout -zz -r flow/routed_picture.py

# The portrait has an outline of its own, so its LEF is held to its own layout only.
$(eval $(call layout_views,portrait,$(PORTRAIT_OUT)/final.odb,$(PORTRAIT_OUT)/final.gds,$(PORTRAIT_SIGNOFF_OUT)))
$(eval $(call view_checks,portrait,$(PORTRAIT_OUT)/final.def,$(PORTRAIT_SIGNOFF_OUT)/report.json))

# The history pair must fail a clearance over the one it has, a shortened core the
# core check, added cells the utilization window and a turned die the outline check.
check-floorplan-portrait-case: portrait-place
	@$(call expect_failure,check-floorplan-portrait-case,CHECK_DEF=$(PORTRAIT_OUT)/place.def \
	  CHECK_SETTINGS=flow/settings/portrait/floorplan.tcl:tests/cases/portrait_history_high.tcl $(PNR) -exit scripts/check_floorplan.tcl, \
	  $(PORTRAIT_OUT)/check_floorplan_case.log,^FAIL  clearance:u_lht0 ,tests/cases/portrait_history_high.tcl)

check-targets-portrait-case: portrait
	@BPU_VARIANT=portrait $(MAKE) --no-print-directory CHECK_FLOW=$(PORTRAIT_OUT) CHECKS_OUT=build/checks/portrait-case \
	  check-targets-case-run CASE_NAME=short-core CASE=tests/cases/portrait_short_core.tcl CASE_LINE='^FAIL  core '
	@BPU_VARIANT=portrait $(MAKE) --no-print-directory CHECK_FLOW=$(PORTRAIT_OUT) CHECKS_OUT=build/checks/portrait-case \
	  check-targets-case-run CASE_NAME=over-window CASE=tests/cases/portrait_over_window.tcl CASE_LINE='^FAIL  utilization '
	@BPU_VARIANT=portrait $(MAKE) --no-print-directory CHECK_FLOW=$(PORTRAIT_OUT) CHECKS_OUT=build/checks/portrait-case \
	  check-targets-case-run CASE_NAME=landscape CASE=tests/cases/portrait_landscape.tcl CASE_LINE='^FAIL  outline'

# Wire demand against track capacity in 4.32 um tiles, from the global routes
# that detailed routing follows. The routed DEF of the same stage gives the tracks
# and the macro places.
congestion-map-portrait: doc/images/congestion_portrait.png
doc/images/congestion_portrait.png: $(PORTRAIT_OUT)/route.guide $(PORTRAIT_OUT)/route.def scripts/congestion_map.py
	python3 scripts/congestion_map.py $(PORTRAIT_OUT)/route.def $@ --guides $< > $(PORTRAIT_OUT)/congestion_global_route.txt
	@cat $(PORTRAIT_OUT)/congestion_global_route.txt
