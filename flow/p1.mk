# The P1 stepping of the portrait: the early loop override, made in metal
# alone on P0's routed layout by rewiring its spare cells. The RTL and bench
# patches in eco/ go over C0's and are applied to copies.
P1_SRC ?= build/p1-src
P1_OUT ?= build/p1
P1_SYNTH_OUT ?= build/p1-synth
P1_SIGNOFF_OUT ?= build/signoff/p1

P1_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_p1.json"))["files"]))')

.PHONY: p1-src p1-synth

p1-src: $(P1_SRC)/rtl.patched $(P1_SRC)/tb.patched
p1-synth: $(P1_SYNTH_OUT)/done

$(P1_SRC)/rtl.patched: eco/c0_rtl.patch eco/p1_rtl.patch $(wildcard rtl/*.sv rtl/macros/*.sv)
	rm -rf $(P1_SRC)/rtl && mkdir -p $(P1_SRC) && cp -r rtl $(P1_SRC)/
	patch -s -p1 -d $(P1_SRC) < eco/c0_rtl.patch
	patch -s -p1 -d $(P1_SRC) < eco/p1_rtl.patch
	touch $@

$(P1_SRC)/tb.patched: eco/c0_tb.patch eco/p1_tb.patch $(wildcard tb/*.sv)
	rm -rf $(P1_SRC)/tb && mkdir -p $(P1_SRC) && cp -r tb $(P1_SRC)/
	patch -s -p1 -d $(P1_SRC) < eco/c0_tb.patch
	patch -s -p1 -d $(P1_SRC) < eco/p1_tb.patch
	touch $@

$(filter $(P1_SRC)/rtl/%,$(P1_RTL)): $(P1_SRC)/rtl.patched ;

P1_SYNTH_INPUTS = $(filter-out %/macros/%,$(P1_RTL)) $(SDC) tools/synth.tcl

$(P1_SYNTH_OUT)/inputs.sum: $(P1_SRC)/rtl.patched FORCE
	$(call c0_sum,$@,$(P1_SYNTH_INPUTS))

$(P1_SYNTH_OUT)/done: $(P1_SYNTH_OUT)/inputs.sum
	$(MAKE) --no-print-directory synth DESIGN_JSON=design_p1.json SYNTH_OUT=$(P1_SYNTH_OUT)
	touch $@

# The ECO on P0's routed layout: the change of eco/p1_change.tcl, written on
# P0's netlist, mapped onto spares, the spares rewired, and the changed nets
# routed on M2 to M5 with every other net held.
P1_BASE ?= $(PORTRAIT_OUT)
P1_CHANGE ?= eco/p1_change.tcl

# P1 is timed with the portrait's constraints and settings
P1_ENV = BPU_VARIANT=portrait FLOW_GRADE_SETTINGS=$(abspath flow/settings/portrait) FLOW_OUT=$(abspath $(P1_OUT))

.PHONY: p1 signoff-p1 checks-p1 routed-picture-p1

# A round that leaves a net of the base over the transition limit is run
# again with that net split behind a spare buffer.
p1: portrait
	@for round in 1 2 3; do \
	  $(MAKE) --no-print-directory $(P1_OUT)/final.odb || exit 1; \
	  if grep -q '^p1: 0 nets over the transition limit' $(P1_OUT)/final.log; then break; fi; \
	  test $$round -lt 3 || { echo "p1: nets still over the transition limit after 3 rounds"; exit 1; }; \
	  echo "p1: round $$round left $$(grep -c . $(P1_OUT)/missed_nets.txt) nets over the limit, which the next round splits"; \
	  cat $(P1_OUT)/missed_nets.txt >> $(P1_OUT)/avoid_nets.txt; rm -f $(P1_OUT)/spares.tcl; \
	done
	@$(MAKE) --no-print-directory $(P1_OUT)/final.gds

# the transition of every net of the base at SS, which the taps of the change
# must stay under
$(P1_OUT)/base_slews.txt: $(P1_BASE)/final.odb flow/net_slews.tcl
	@mkdir -p $(@D)
	$(P1_ENV) SLEW_DB=$(abspath $<) SLEW_OUT=$(abspath $@) $(PNR) -exit flow/net_slews.tcl > $(P1_OUT)/net_slews.log 2>&1 \
	  || { tail -20 $(P1_OUT)/net_slews.log; exit 1; }

$(P1_OUT)/spares.tcl: $(P1_CHANGE) $(P1_BASE)/final.def $(P1_BASE)/final.v $(P1_OUT)/base_slews.txt flow/eco_spares.py tools/map_patch.sh
	ECO_MAP=$(ECO_MAP) python3 flow/eco_spares.py $< $(P1_BASE)/final.def $(P1_BASE)/final.v $(P1_OUT)/base_slews.txt \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM $(P1_OUT)
	@head -1 $(P1_OUT)/spares.rpt

$(P1_OUT)/patched.def: $(P1_OUT)/spares.tcl $(P1_BASE)/final.odb flow/eco_p1.tcl flow/common.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: $(TOOLS_MK) is missing"; exit 1; }
	$(P1_ENV) P1_START=$(abspath $(P1_BASE)/final.odb) P1_SPARES=$(abspath $<) \
	  $(PNR) -exit flow/eco_p1.tcl > $(P1_OUT)/eco.log 2>&1 || { tail -20 $(P1_OUT)/eco.log; exit 1; }
	@grep '^p1:' $(P1_OUT)/eco.log

$(P1_OUT)/scratch.def: $(P1_OUT)/patched.def flow/held_route.py
	python3 flow/held_route.py hold $< $(P1_OUT)/changed_nets.txt $@

$(P1_OUT)/routed_scratch.def: $(P1_OUT)/scratch.def flow/held_route.tcl
	$(P1_ENV) HELD_DEF=$(abspath $<) HELD_ROUTED_DEF=$(abspath $@) \
	  $(PNR) -exit flow/held_route.tcl > $(P1_OUT)/route.log 2>&1 || { tail -20 $(P1_OUT)/route.log; exit 1; }

$(P1_OUT)/spliced.def: $(P1_OUT)/routed_scratch.def flow/held_route.py
	python3 flow/held_route.py splice $(P1_OUT)/patched.def $< $(P1_OUT)/changed_nets.txt $@

$(P1_OUT)/final.odb: $(P1_OUT)/spliced.def flow/p1_final.tcl
	$(P1_ENV) P1_SPARES=$(abspath $(P1_OUT)/spares.tcl) \
	  $(PNR) -exit flow/p1_final.tcl > $(P1_OUT)/final.log 2>&1 || { tail -20 $(P1_OUT)/final.log; exit 1; }
	@grep '^p1:' $(P1_OUT)/final.log

$(P1_OUT)/final.def $(P1_OUT)/final.v: $(P1_OUT)/final.odb ;

$(P1_OUT)/final.gds: $(P1_OUT)/final.odb flow/gds.py
	DEF=$(P1_OUT)/final.def GDS=$@ klayout -zz -r flow/gds.py > $(P1_OUT)/gds.log 2>&1 || { tail -20 $(P1_OUT)/gds.log; exit 1; }
	@grep '^gds:' $(P1_OUT)/gds.log

# signal wiring changed against P0, by layer, and the masks that differ
$(P1_OUT)/wire_changes.rpt: $(P1_BASE)/final.def $(P1_OUT)/final.def scripts/wire_changes.py
	python3 scripts/wire_changes.py $(P1_BASE)/final.def $(P1_OUT)/final.def $@ $(P1_OUT)/wire_changes.nets

.PHONY: mask-list-p1
mask-list-p1: $(P1_OUT)/mask_list.rpt
$(P1_OUT)/mask_list.rpt: $(P1_BASE)/final.gds $(P1_OUT)/final.gds scripts/mask_list.py
	BASE_GDS=$(P1_BASE)/final.gds NEW_GDS=$(P1_OUT)/final.gds MASK_REPORT=$@ klayout -zz -r scripts/mask_list.py

signoff-p1: p1 $(P1_SYNTH_OUT)/done $(P1_SRC)/tb.patched
	signoff run signoff/bonito_bpu_portrait_p1.toml --out $(P1_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# the own layout checks on P1, with the portrait's constraints and settings
checks-p1: p1 $(P1_SRC)/rtl.patched check-p1-upper-case check-p1-threshold-case
	BPU_VARIANT=portrait $(MAKE) --no-print-directory CHECK_FLOW=$(P1_OUT) \
	  CHECKS_OUT=build/checks/p1 CHECK_RTL="$(P1_RTL)" CHECK_SETTINGS=flow/settings/portrait/cts.tcl \
	  check-scan check-clock check-targets check-macro-lead

# A change that reads a net with wiring on M6 must stop the ECO before routing.
.PHONY: check-p1-upper-case
check-p1-upper-case: $(P1_BASE)/final.odb
	@mkdir -p $(P1_OUT)/case
	@$(call expect_failure,check-p1-upper-case,$(P1_ENV) FLOW_OUT=$(abspath $(P1_OUT)/case) P1_START=$(abspath $(P1_BASE)/final.odb) \
	  P1_SPARES=$(abspath tests/cases/p1_upper_net.tcl) $(PNR) -exit flow/eco_p1.tcl,$(P1_OUT)/case/eco.log,changed nets hold wiring on M6 or M7,tests/cases/p1_upper_net.tcl)

VIEW_VARIANT_p1 := portrait
$(eval $(call layout_views,p1,$(P1_OUT)/final.odb,$(P1_OUT)/final.gds,$(P1_SIGNOFF_OUT)))
$(eval $(call view_checks,p1,$(P1_OUT)/final.def,$(P1_SIGNOFF_OUT)/report.json,portrait))

routed-picture-p1: doc/images/routed_p1.png
doc/images/routed_p1.png: $(P1_OUT)/final.def $(P1_OUT)/wire_changes.rpt flow/routed_picture.py
	@mkdir -p $(@D)
	DEF=$(P1_OUT)/final.def CHANGED_NETS=$(P1_OUT)/wire_changes.nets PICTURE=$@ klayout -zz -r flow/routed_picture.py

# P1 keeps P0's pins, pin order, outline and layers, which its sign-off holds,
# so its LEF is P0's. The view session reads P1 from its DEF and so lists the
# supply pins first, which is the only difference. The view check still holds
# the LEF to P1's own routed layout.
.PHONY: views-p1-lef
views-p1: views-p1-lef
views-p1-lef: $(VIEWS_OUT)/p1/bonito_bpu.v views-portrait
	cp $(VIEWS_OUT)/portrait/bonito_bpu.lef $(VIEWS_OUT)/p1/bonito_bpu.lef
