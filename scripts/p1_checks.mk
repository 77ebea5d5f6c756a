# P1's override run on the patched sources, and on a copy whose slots still
# decide at confidence 15 alone, which the run must reject.
P1_SRC ?= build/p1-src
CHECKS_OUT ?= build/checks
P1_OVERRIDE_OUT ?= $(CHECKS_OUT)/p1-override
P1_THRESHOLD_CASE_OUT ?= $(CHECKS_OUT)/p1-threshold-case
P1_THRESHOLD_CASE := tests/cases/p1_threshold_15.sed

# RTL and bench of design_p1.json, in its order and relative to the patched copy
P1_SOURCES := $(shell python3 -c 'import json, os; d = json.load(open("design_p1.json")); print(" ".join(os.path.join(os.path.basename(os.path.dirname(f)), os.path.basename(f)) for f in d["files"] + d["bench"]["files"]))')

.PHONY: check-p1-override check-p1-threshold-case

# $(call p1_override_run,SOURCES,OUT)
define p1_override_run
mkdir -p $(2) && \
python3 scripts/kit_models.py $(1)/rtl/*.sv -o $(2)/cells.v && \
{ $(call simulate,bonito_bpu_tb,,$(addprefix $(1)/,$(P1_SOURCES)) $(1)/rtl/macros/*.sv +test=override,$(2)/cells.v,$(2)/sim.log); \
  status=$$?; \
  grep -E '^(MISMATCH|GOAL|override:|BENCH)' $(2)/sim.log || tail -20 $(2)/sim.log; \
  test $$status -eq 0 && grep -q '^BENCH PASS' $(2)/sim.log; }
endef

check-p1-override: p1-src
	@$(call p1_override_run,$(P1_SRC),$(P1_OVERRIDE_OUT))

check-p1-threshold-case: p1-src
	@rm -rf $(P1_THRESHOLD_CASE_OUT) && mkdir -p $(P1_THRESHOLD_CASE_OUT) && cp -r $(P1_SRC) $(P1_THRESHOLD_CASE_OUT)/src
	@sed -f $(P1_THRESHOLD_CASE) $(P1_SRC)/rtl/bpu_lookup.sv > $(P1_THRESHOLD_CASE_OUT)/src/rtl/bpu_lookup.sv
	@! cmp -s $(P1_SRC)/rtl/bpu_lookup.sv $(P1_THRESHOLD_CASE_OUT)/src/rtl/bpu_lookup.sv || { echo "FAIL  check-p1-threshold-case: $(P1_THRESHOLD_CASE) did not change bpu_lookup.sv"; exit 1; }
	@$(call expect_failure,check-p1-threshold-case,$(call p1_override_run,$(P1_THRESHOLD_CASE_OUT)/src,$(P1_THRESHOLD_CASE_OUT)),$(P1_THRESHOLD_CASE_OUT)/check.log,^MISMATCH .*override: slot [0-3] of qid [0-9]+ at confidence ([89]|1[0-4]) with OVERRIDE 1 and CTRL 111: pred_loop 0. expected 1,$(P1_THRESHOLD_CASE))
