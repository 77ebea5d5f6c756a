B0_OUT ?= build/b0
B0_START ?= $(FLOW_OUT)/final.odb

.PHONY: b0 signoff-b0 views-b0 check-b0-case check-macro-lead-b0

b0: $(B0_OUT)/final.gds

# The ECO starts from the routed A0 database and leaves the A0 files as they are.
$(B0_OUT)/final.odb: $(B0_START) $(SDC) flow/common.tcl flow/eco_b0.tcl $(wildcard flow/settings/*.tcl)
	@test -n "$(PNR)" || { echo "PNR is not set: $(TOOLS_MK) is missing"; exit 1; }
	@mkdir -p $(B0_OUT)
	B0_START=$(abspath $(B0_START)) FLOW_OUT=$(abspath $(B0_OUT)) \
	  $(PNR) -exit flow/eco_b0.tcl > $(B0_OUT)/eco.log 2>&1 || { tail -20 $(B0_OUT)/eco.log; exit 1; }
	@grep '^b0:' $(B0_OUT)/eco.log

$(B0_OUT)/final.def $(B0_OUT)/final.v: $(B0_OUT)/final.odb ;

$(B0_OUT)/final.gds: $(B0_OUT)/final.odb flow/gds.py
	DEF=$(B0_OUT)/final.def GDS=$@ klayout -zz -r flow/gds.py > $(B0_OUT)/gds.log 2>&1 || { tail -20 $(B0_OUT)/gds.log; exit 1; }
	@grep '^gds:' $(B0_OUT)/gds.log

signoff-b0: $(B0_OUT)/final.gds
	signoff run signoff/bonito_bpu.toml -D variant=b0 --out build/signoff/full-b0 $(SIGNOFF_FLAGS)

$(eval $(call layout_views,b0,$(B0_OUT)/final.odb,$(B0_OUT)/final.gds,build/signoff/full-b0))
views: views-b0
$(eval $(call view_checks,b0,$(B0_OUT)/final.def,build/signoff/full-b0/report.json,a0))

# A hold margin that needs more cells than the budget allows must stop the ECO
# before it routes.
check-b0-case: $(B0_START)
	@mkdir -p $(B0_OUT)/case
	@$(call expect_failure,check-b0-case,B0_START=$(abspath $(B0_START)) FLOW_OUT=$(abspath $(B0_OUT)/case) \
	  B0_CASE=tests/cases/b0_over_budget.tcl $(PNR) -exit flow/eco_b0.tcl,$(B0_OUT)/case/eco.log,the change is over the budget,tests/cases/b0_over_budget.tcl)

# the ECO must stop on a change over its budget
checks: check-b0-case

# B0's tree is A0's after the ECO, so its macro lead is read again on its own routed layout.
check-macro-lead-b0:
	@BPU_VARIANT=b0 $(MAKE) --no-print-directory CHECK_FLOW=$(B0_OUT) CHECKS_OUT=build/checks/b0 check-macro-lead

checks: check-macro-lead-b0
