# C0's freeze run on the patched sources, and on a copy in which one counter
# freezes a cycle after the others, which the run must reject.
C0_SRC ?= build/c0-src
CHECKS_OUT ?= build/checks
C0_FREEZE_OUT ?= $(CHECKS_OUT)/c0-freeze
C0_FREEZE_CASE_OUT ?= $(CHECKS_OUT)/c0-freeze-case
C0_FREEZE_CASE := tests/cases/c0_freeze_late.sed

# RTL and bench of design_c0.json, in its order and relative to the patched copy
C0_SOURCES := $(shell python3 -c 'import json, os; d = json.load(open("design_c0.json")); print(" ".join(os.path.join(os.path.basename(os.path.dirname(f)), os.path.basename(f)) for f in d["files"] + d["bench"]["files"]))')

.PHONY: check-c0-freeze check-c0-freeze-case

# $(call c0_freeze_run,SOURCES,OUT)
define c0_freeze_run
mkdir -p $(2) && \
python3 scripts/kit_models.py $(1)/rtl/*.sv -o $(2)/cells.v && \
{ $(call simulate,bonito_bpu_tb,,$(addprefix $(1)/,$(C0_SOURCES)) $(1)/rtl/macros/*.sv +test=freeze,$(2)/cells.v,$(2)/sim.log); \
  status=$$?; \
  grep -E '^(MISMATCH|GOAL|freeze:|BENCH)' $(2)/sim.log || tail -20 $(2)/sim.log; \
  test $$status -eq 0 && grep -q '^BENCH PASS' $(2)/sim.log; }
endef

check-c0-freeze: c0-src
	@$(call c0_freeze_run,$(C0_SRC),$(C0_FREEZE_OUT))

check-c0-freeze-case: c0-src
	@rm -rf $(C0_FREEZE_CASE_OUT) && mkdir -p $(C0_FREEZE_CASE_OUT) && cp -r $(C0_SRC) $(C0_FREEZE_CASE_OUT)/src
	@sed -f $(C0_FREEZE_CASE) $(C0_SRC)/rtl/bpu_registers.sv > $(C0_FREEZE_CASE_OUT)/src/rtl/bpu_registers.sv
	@! cmp -s $(C0_SRC)/rtl/bpu_registers.sv $(C0_FREEZE_CASE_OUT)/src/rtl/bpu_registers.sv || { echo "FAIL  check-c0-freeze-case: $(C0_FREEZE_CASE) did not change bpu_registers.sv"; exit 1; }
	@$(call expect_failure,check-c0-freeze-case,$(call c0_freeze_run,$(C0_FREEZE_CASE_OUT)/src,$(C0_FREEZE_CASE_OUT)),$(C0_FREEZE_CASE_OUT)/check.log,^MISMATCH .*no one cycle inside,$(C0_FREEZE_CASE))

# the macro lead on C0's routed layout, with B0's constraints
.PHONY: check-macro-lead-c0
check-macro-lead-c0:
	@BPU_VARIANT=b0 $(MAKE) --no-print-directory CHECK_FLOW=$(C0_OUT) CHECKS_OUT=build/checks/c0 check-macro-lead

checks-c0: check-macro-lead-c0
