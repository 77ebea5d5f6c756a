# The C0 stepping: the counter freeze as a functional ECO on B0's routed
# layout. The RTL and bench patches in eco/ are applied to copies.
C0_SRC ?= build/c0-src
C0_OUT ?= build/c0
C0_SYNTH_OUT ?= build/c0-synth
C0_SIGNOFF_OUT ?= build/signoff/c0
C0_START ?= $(B0_OUT)/final.odb

# the RTL patch changes bpu_registers only, so only its registers are compared
C0_SCOPE := u_registers.

C0_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_c0.json"))["files"]))')

.PHONY: c0 c0-src c0-synth c0-patch signoff-c0 checks-c0 routed-picture-c0

c0: $(C0_OUT)/final.gds $(C0_OUT)/wire_changes.rpt
c0-src: $(C0_SRC)/rtl.patched $(C0_SRC)/tb.patched
c0-synth: $(C0_SYNTH_OUT)/done
c0-patch: $(C0_OUT)/patch.tcl

# The RTL and bench are patched apart, so that a bench change does not
# synthesize C0 again.
$(C0_SRC)/rtl.patched: eco/c0_rtl.patch $(wildcard rtl/*.sv rtl/macros/*.sv)
	rm -rf $(C0_SRC)/rtl && mkdir -p $(C0_SRC) && cp -r rtl $(C0_SRC)/
	patch -s -p1 -d $(C0_SRC) < eco/c0_rtl.patch
	touch $@

$(C0_SRC)/tb.patched: eco/c0_tb.patch $(wildcard tb/*.sv)
	rm -rf $(C0_SRC)/tb && mkdir -p $(C0_SRC) && cp -r tb $(C0_SRC)/
	patch -s -p1 -d $(C0_SRC) < eco/c0_tb.patch
	touch $@

$(filter $(C0_SRC)/rtl/%,$(C0_RTL)): $(C0_SRC)/rtl.patched ;

# Each C0 stage runs again only when the checksum of its inputs changes, as
# the flow's stages do.
C0_SYNTH_INPUTS = $(filter-out %/macros/%,$(C0_RTL)) $(SDC) tools/synth.tcl
C0_PATCH_INPUTS = $(B0_OUT)/final.v $(C0_SYNTH_OUT)/bonito_bpu.v flow/eco_patch.py
C0_ECO_INPUTS = $(C0_START) $(B0_OUT)/final.spef $(C0_OUT)/patch.tcl $(SDC) flow/common.tcl flow/eco_c0.tcl flow/settings/c0/eco.tcl

# $(call c0_sum,FILE,INPUTS)
define c0_sum
@mkdir -p $(dir $(1))
@md5sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(C0_SYNTH_OUT)/inputs.sum: $(C0_SRC)/rtl.patched FORCE
	$(call c0_sum,$@,$(C0_SYNTH_INPUTS))

$(C0_SYNTH_OUT)/done: $(C0_SYNTH_OUT)/inputs.sum
	$(MAKE) --no-print-directory synth DESIGN_JSON=design_c0.json SYNTH_OUT=$(C0_SYNTH_OUT)
	touch $@

# the patch between B0's routed netlist and C0's synthesized one
$(C0_OUT)/patch.sum: $(B0_OUT)/final.v $(C0_SYNTH_OUT)/done FORCE
	$(call c0_sum,$@,$(C0_PATCH_INPUTS))

$(C0_OUT)/patch.tcl: $(C0_OUT)/patch.sum
	python3 flow/eco_patch.py $(B0_OUT)/final.v $(C0_SYNTH_OUT)/bonito_bpu.v $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  $@ $(C0_OUT)/patch.rpt $(C0_SCOPE)

$(C0_OUT)/eco.sum: $(C0_START) $(C0_OUT)/patch.tcl FORCE
	$(call c0_sum,$@,$(C0_ECO_INPUTS))

$(C0_OUT)/final.odb: $(C0_OUT)/eco.sum
	@test -n "$(PNR)" || { echo "PNR is not set: $(TOOLS_MK) is missing"; exit 1; }
	C0_START=$(abspath $(C0_START)) C0_START_SPEF=$(abspath $(B0_OUT)/final.spef) C0_PATCH=$(abspath $(C0_OUT)/patch.tcl) \
	  FLOW_OUT=$(abspath $(C0_OUT)) $(PNR) -exit flow/eco_c0.tcl > $(C0_OUT)/eco.log 2>&1 || { tail -20 $(C0_OUT)/eco.log; exit 1; }
	@grep '^c0:' $(C0_OUT)/eco.log

$(C0_OUT)/final.def $(C0_OUT)/final.v: $(C0_OUT)/final.odb ;

$(C0_OUT)/final.gds: $(C0_OUT)/final.odb flow/gds.py
	DEF=$(C0_OUT)/final.def GDS=$@ klayout -zz -r flow/gds.py > $(C0_OUT)/gds.log 2>&1 || { tail -20 $(C0_OUT)/gds.log; exit 1; }
	@grep '^gds:' $(C0_OUT)/gds.log

# signal wiring changed against B0, by layer
$(C0_OUT)/wire_changes.rpt: $(B0_OUT)/final.def $(C0_OUT)/final.def scripts/wire_changes.py
	python3 scripts/wire_changes.py $(B0_OUT)/final.def $(C0_OUT)/final.def $@ $(C0_OUT)/wire_changes.nets

signoff-c0: $(C0_OUT)/final.gds $(C0_OUT)/wire_changes.rpt $(C0_SYNTH_OUT)/done $(B0_OUT)/final.def $(C0_SRC)/tb.patched
	signoff run signoff/bonito_bpu_c0.toml --out $(C0_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# the own layout checks on C0, with B0's constraints
checks-c0: $(C0_OUT)/final.gds $(C0_SRC)/rtl.patched
	BPU_VARIANT=b0 $(MAKE) --no-print-directory CHECK_FLOW=$(C0_OUT) CHECKS_OUT=build/checks/c0 CHECK_RTL="$(C0_RTL)" \
	  check-scan check-reset-x check-clock check-targets

# C0's views carry B0's constraints
VIEW_VARIANT_c0 := b0
$(eval $(call layout_views,c0,$(C0_OUT)/final.odb,$(C0_OUT)/final.gds,$(C0_SIGNOFF_OUT)))
$(eval $(call view_checks,c0,$(C0_OUT)/final.def,$(C0_SIGNOFF_OUT)/report.json,a0))

routed-picture-c0: doc/images/routed_c0.png
doc/images/routed_c0.png: $(C0_OUT)/final.def $(C0_OUT)/wire_changes.rpt flow/routed_picture.py
	@mkdir -p $(@D)
	DEF=$(C0_OUT)/final.def CHANGED_NETS=$(C0_OUT)/wire_changes.nets PICTURE=$@ klayout -zz -r flow/routed_picture.py

# the ECO must stop on a patch over its budget
check-c0-case: $(C0_START) $(C0_OUT)/patch.tcl
	@mkdir -p $(C0_OUT)/case
	@$(call expect_failure,check-c0-case,C0_START=$(abspath $(C0_START)) C0_START_SPEF=$(abspath $(B0_OUT)/final.spef) \
	  C0_PATCH=$(abspath $(C0_OUT)/patch.tcl) FLOW_OUT=$(abspath $(C0_OUT)/case) C0_CASE=tests/cases/c0_over_budget.tcl \
	  $(PNR) -exit flow/eco_c0.tcl,$(C0_OUT)/case/eco.log,the change is over the budget,tests/cases/c0_over_budget.tcl)

checks: check-c0-case

# the patch's own check must find an endpoint left unpatched
check-c0-patch-case: $(B0_OUT)/final.v $(C0_SYNTH_OUT)/done flow/eco_patch.py
	@$(call expect_failure,check-c0-patch-case,ECO_PATCH_CASE=unpatched-endpoint python3 flow/eco_patch.py $(B0_OUT)/final.v \
	  $(C0_SYNTH_OUT)/bonito_bpu.v $(FLOW_HOME)/platforms/asap7/lib/NLDM $(C0_OUT)/case-patch/patch.tcl $(C0_OUT)/case-patch/patch.rpt $(C0_SCOPE),$(C0_OUT)/case-patch/run.log,FAIL. [0-9]+ endpoints differ,the first changed endpoint left unpatched)

checks: check-c0-patch-case

include scripts/c0_checks.mk
checks: check-c0-freeze-case
