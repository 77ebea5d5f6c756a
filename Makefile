TOOLS_MK ?= tools/tools.mk
-include $(TOOLS_MK)
include scripts/prerequisites.mk

THREADS ?= 4
FLOW_OUT ?= build/flow
NETLIST ?= build/synth/bonito_bpu.v
SDC ?= constraints/bonito_bpu.sdc
FLOW_HOME ?= /opt/orfs/flow

export FLOW_HOME
export FLOW_OUT := $(abspath $(FLOW_OUT))
export FLOW_NETLIST := $(abspath $(NETLIST))

# A layout may start from the synthesized netlist UNTIE_SOURCE with its cells
# that have two inputs on one net replaced; NETLIST then names the result.
UNTIE_SOURCE ?=
ifneq ($(UNTIE_SOURCE),)
$(NETLIST): $(UNTIE_SOURCE) flow/untie.py
	@mkdir -p $(@D)
	python3 flow/untie.py $< $@ $(basename $@).rpt
endif
export FLOW_SDC := $(abspath $(SDC))
export FLOW_THREADS := $(THREADS)
GRADE_SETTINGS ?=
GRADE_PIN_SOURCE ?=
export FLOW_GRADE_SETTINGS := $(if $(GRADE_SETTINGS),$(abspath $(GRADE_SETTINGS)))

STAGES := setup floorplan power place cts route route_eco final

# A layout may repair its routed transition in a stage of its own before the final one.
FINAL_FROM ?= route
export FLOW_FINAL_FROM := $(FINAL_FROM)

.PHONY: all place floorplan cts route route_eco final gds routed-picture check check-floorplan check-floorplan-case picture clean-flow cell-counts \
  signoff signoff-a0 views views-a0 FORCE
.PRECIOUS: $(FLOW_OUT)/%.sum $(FLOW_OUT)/%.odb
all: place

place: $(FLOW_OUT)/place.odb
floorplan: $(FLOW_OUT)/floorplan.odb
cts: $(FLOW_OUT)/cts.odb
route: $(FLOW_OUT)/route.odb
route_eco: $(FLOW_OUT)/route_eco.odb
final: $(FLOW_OUT)/final.odb
gds: $(FLOW_OUT)/final.gds

# A stage runs again only when the checksum of its inputs changes, so
# touching a file without editing it costs nothing.
INPUTS_setup := $(NETLIST) $(SDC) flow/common.tcl flow/setup.tcl flow/settings/setup.tcl $(wildcard $(GRADE_SETTINGS)/setup.tcl)
INPUTS_floorplan := $(FLOW_OUT)/setup.odb flow/floorplan.tcl flow/scan_swap.tcl flow/settings/floorplan.tcl $(wildcard $(GRADE_SETTINGS)/floorplan.tcl) $(GRADE_PIN_SOURCE)
INPUTS_power := $(FLOW_OUT)/floorplan.odb flow/power.tcl flow/settings/power.tcl $(wildcard $(GRADE_SETTINGS)/power.tcl)
INPUTS_place := $(FLOW_OUT)/power.odb $(SDC) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/settings/place.tcl $(wildcard $(GRADE_SETTINGS)/place.tcl)
INPUTS_cts := $(FLOW_OUT)/place.odb $(SDC) flow/common.tcl flow/cts.tcl flow/clock_tree.tcl flow/settings/cts.tcl $(wildcard $(GRADE_SETTINGS)/cts.tcl)
INPUTS_route := $(FLOW_OUT)/cts.odb $(SDC) flow/common.tcl flow/route.tcl flow/settings/route.tcl $(wildcard $(GRADE_SETTINGS)/route.tcl)
INPUTS_route_eco := $(FLOW_OUT)/route.odb $(SDC) flow/common.tcl flow/route_eco.tcl flow/settings/route.tcl $(wildcard $(GRADE_SETTINGS)/route.tcl)
INPUTS_final := $(FLOW_OUT)/$(FINAL_FROM).odb $(SDC) flow/final.tcl flow/clock_tree.tcl flow/settings/final.tcl $(wildcard $(GRADE_SETTINGS)/final.tcl)

$(FLOW_OUT)/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/setup.sum: $(NETLIST)
$(FLOW_OUT)/floorplan.sum: $(FLOW_OUT)/setup.odb
$(FLOW_OUT)/power.sum: $(FLOW_OUT)/floorplan.odb
$(FLOW_OUT)/place.sum: $(FLOW_OUT)/power.odb
$(FLOW_OUT)/cts.sum: $(FLOW_OUT)/place.odb
$(FLOW_OUT)/route.sum: $(FLOW_OUT)/cts.odb
$(FLOW_OUT)/route_eco.sum: $(FLOW_OUT)/route.odb
$(FLOW_OUT)/final.sum: $(FLOW_OUT)/$(FINAL_FROM).odb

$(FLOW_OUT)/%.odb: $(FLOW_OUT)/%.sum
	@test -n "$(PNR)" || { echo "PNR is not set: $(TOOLS_MK) is missing"; exit 1; }
	$(PNR) -exit flow/$*.tcl > $(FLOW_OUT)/$*.log 2>&1 || { tail -20 $(FLOW_OUT)/$*.log; exit 1; }
	@grep -E '^(floorplan|scan|power|place|cts|global_route|repaired|route|route_eco|final):' $(FLOW_OUT)/$*.log || true

check: check-floorplan check-floorplan-case

check-floorplan: $(FLOW_OUT)/place.odb
	CHECK_DEF=$(FLOW_OUT)/place.def $(PNR) -exit scripts/check_floorplan.tcl

# The turned macro must fail the check, and nothing else may.
check-floorplan-case: $(FLOW_OUT)/place.odb
	CHECK_DEF=$(FLOW_OUT)/place.def CHECK_SETTINGS=tests/cases/wrong_orientation.tcl \
	  $(PNR) -exit scripts/check_floorplan.tcl > $(FLOW_OUT)/check_case.log 2>&1; test $$? -eq 1
	grep -q '^FAIL  macro:u_loop2 ' $(FLOW_OUT)/check_case.log
	grep -q '^1 checks failed' $(FLOW_OUT)/check_case.log

# OpenROAD's GUI wrote no image in an offscreen session (GUI-0078), so the
# picture is drawn by KLayout from the placed DEF.
picture: doc/images/placed.png
doc/images/placed.png: $(FLOW_OUT)/place.odb flow/picture.py
	@mkdir -p $(@D)
	DEF=$(FLOW_OUT)/place.def PICTURE=$@ klayout -zz -r flow/picture.py

# The layout is merged with the kit's cell layouts by KLayout, with the
# platform's layer map and the cells kept as instances.
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb flow/gds.py
	DEF=$(FLOW_OUT)/final.def GDS=$@ klayout -zz -r flow/gds.py > $(FLOW_OUT)/gds.log 2>&1 || { tail -20 $(FLOW_OUT)/gds.log; exit 1; }
	@grep '^gds:' $(FLOW_OUT)/gds.log

routed-picture: doc/images/routed.png
doc/images/routed.png: $(FLOW_OUT)/final.odb flow/routed_picture.py
	@mkdir -p $(@D)
	DEF=$(FLOW_OUT)/final.def PICTURE=$@ klayout -zz -r flow/routed_picture.py

clean-flow:
	rm -f $(foreach stage,$(STAGES),$(FLOW_OUT)/$(stage).*)

# Every revision is signed off on its own layout, one run at a time, and the
# project's own checks follow.
.NOTPARALLEL: signoff
signoff: prerequisites signoff-a0 signoff-b0 signoff-1066 signoff-c0 signoff-portrait signoff-p1 checks checks-1066 checks-c0 \
  checks-portrait checks-p1 check-views equiv-final mask-list-p1

signoff-a0: $(FLOW_OUT)/final.gds
	signoff run signoff/bonito_bpu.toml --out build/signoff/full $(SIGNOFF_FLAGS)

VIEWS_OUT ?= build/views
VIEW_CORNERS := SS TT FF
SHIFT_VIEW_CORNERS := SS FF

# $(call view_session,VARIANT,DATABASE,SCRIPT,LOG,SETTINGS)
view_session = mkdir -p $(VIEWS_OUT)/$(1) && \
  VIEWS_DB=$(abspath $(2)) VIEWS_DIR=$(abspath $(VIEWS_OUT)/$(1)) BPU_VARIANT=$(or $(VIEW_VARIANT_$(1)),$(1)) $(5) \
  $(PNR) -exit $(3) > $(VIEWS_OUT)/$(1)/$(4).log 2>&1 || { tail -20 $(VIEWS_OUT)/$(1)/$(4).log; exit 1; }

# $(call layout_views,VARIANT,DATABASE,GDS,SIGNOFF_OUT) defines views-VARIANT, which
# writes the hand-off views of that layout into $(VIEWS_OUT)/VARIANT. The view
# sessions read the constraints of BPU_VARIANT=VARIANT, or of VIEW_VARIANT_VARIANT
# where it is set.
define layout_views
.PHONY: views-$(1)
views: views-$(1)
views-$(1): $(VIEWS_OUT)/$(1)/bonito_bpu.gds $(VIEWS_OUT)/$(1)/bonito_bpu.lef $(VIEWS_OUT)/$(1)/bonito_bpu.v \
  $(VIEWS_OUT)/$(1)/bonito_bpu_func.sdc $(VIEWS_OUT)/$(1)/bonito_bpu_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(1)/bonito_bpu_$(corner).lib $(VIEWS_OUT)/$(1)/bonito_bpu_$(corner).spef) \
  $(foreach corner,$(SHIFT_VIEW_CORNERS),$(VIEWS_OUT)/$(1)/bonito_bpu_shift_$(corner).lib)

$(VIEWS_OUT)/$(1)/bonito_bpu.gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

# The views carry the sign-off's own extraction, because with the flow's
# extraction the worst setup slack came out up to 3.7 ps from the sign-off
# figure, past the 3 ps that the view check allows.
$(VIEWS_OUT)/$(1)/bonito_bpu_%.spef: $(4)/parasitics/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(4)/parasitics/%.spef:
	@echo "views-$(1): $$@ is missing, and only the sign-off run of this layout writes it"; exit 1

$(VIEWS_OUT)/$(1)/bonito_bpu.lef $(VIEWS_OUT)/$(1)/bonito_bpu.v $(VIEWS_OUT)/$(1)/bonito_bpu_func.sdc &: $(2) $(SDC) flow/views.tcl \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(1)/bonito_bpu_$(corner).spef)
	$$(call view_session,$(1),$(2),flow/views.tcl,func,VIEW_MODE=func)

$(VIEWS_OUT)/$(1)/bonito_bpu_shift.sdc: $(2) $(SDC) flow/views.tcl $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(1)/bonito_bpu_$(corner).spef)
	$$(call view_session,$(1),$(2),flow/views.tcl,shift,VIEW_MODE=shift)

$(VIEWS_OUT)/$(1)/bonito_bpu_%.lib: $(2) $(SDC) flow/timing_view.tcl $(VIEWS_OUT)/$(1)/bonito_bpu_%.spef
	$$(call view_session,$(1),$(2),flow/timing_view.tcl,timing_$$*,VIEW_CORNER=$$*)

$(VIEWS_OUT)/$(1)/bonito_bpu_shift_%.lib: $(2) $(SDC) flow/timing_view.tcl $(VIEWS_OUT)/$(1)/bonito_bpu_%.spef
	$$(call view_session,$(1),$(2),flow/timing_view.tcl,timing_shift_$$*,VIEW_CORNER=$$* VIEW_MODE=shift)
endef

$(eval $(call layout_views,a0,$(FLOW_OUT)/final.odb,$(FLOW_OUT)/final.gds,build/signoff/full))

include scripts/checks.mk
include scripts/spares.mk
include scripts/views.mk
include scripts/buffers.mk
-include flow/b0.mk
include flow/grade.mk
include flow/c0.mk
include flow/portrait.mk
include flow/p1.mk
include scripts/p1_checks.mk
include test.mk

# cells of each stage by origin, for the planned size in the plan
CELL_COUNTS := setup place cts route
cell-counts: $(foreach stage,$(CELL_COUNTS),$(FLOW_OUT)/$(stage).odb) $(B0_OUT)/final.odb scripts/cell_counts.tcl
	@for database in $(foreach stage,$(CELL_COUNTS),$(FLOW_OUT)/$(stage).odb) $(B0_OUT)/final.odb; do \
	  COUNT_DB=$$database COUNT_STAGE=$$database $(PNR) -exit scripts/cell_counts.tcl 2>&1 | grep '^cells:' \
	    || { echo "FAIL  cell-counts: no count from $$database"; exit 1; }; \
	done
