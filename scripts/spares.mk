SPARES_OUT ?= $(CHECKS_OUT)/spares
SPARES_CASE_OUT ?= $(CHECKS_OUT)/spares-case
SPARES_SETTINGS ?= flow/settings/portrait/place.tcl

.PHONY: check-spares check-spares-case

# $(call spares_check,OUT,CASE)
define spares_check
test -n "$(CHECK_ODB)" || { echo "FAIL  spares: no final.odb in $(CHECK_FLOW)"; exit 1; }; \
test -n "$(PNR)" || { echo "FAIL  PNR is not set"; exit 1; }; \
mkdir -p $(1) && \
{ CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_CASE=$(2) CHECK_SETTINGS=$(SPARES_SETTINGS) \
    $(PNR) -exit scripts/check_spares.tcl > $(1)/check.log 2>&1; \
  status=$$?; \
  if grep -q '^database:' $(1)/check.log; then sed -n '/^case:/p; /^database:/,$$p' $(1)/check.log; else tail -20 $(1)/check.log; fi; \
  test $$status -eq 0 && grep -q '^0 checks failed' $(1)/check.log; }
endef

# $(call spares_case,CASE,ITEMS) passes when the check fails on the bad input
# with exactly the items given.
define spares_case
mkdir -p $(SPARES_CASE_OUT); \
log=$(SPARES_CASE_OUT)/$(basename $(notdir $(1))).log; \
( $(call spares_check,$(SPARES_CASE_OUT)/$(basename $(notdir $(1))),$(1)) ) > $$log 2>&1; \
status=$$?; \
failed="$$(sed -n 's/^FAIL  \([^ ]*\) .*/\1/p' $$log | LC_ALL=C sort -u | xargs)"; \
if [ $$status -ne 0 ] && [ "$$failed" = "$(sort $(2))" ]; then \
  grep '^FAIL  ' $$log; \
  echo "pass  check-spares-case: $(1) failed $(sort $(2))"; \
else \
  tail -20 $$log; echo "FAIL  check-spares-case: $(1) failed '$$failed', not '$(sort $(2))'"; exit 1; \
fi
endef

check-spares:
	@$(call spares_check,$(SPARES_OUT),$(CHECK_CASE))

# The removal of two tile columns also fails the count. A case that finds
# nothing to change stops with an error and fails here.
check-spares-case:
	@$(call spares_case,tests/cases/spares_missing_nand2.tcl,count)
	@$(call spares_case,tests/cases/spares_gate_moved_up.tcl,place)
	@$(call spares_case,tests/cases/spares_input_on_logic.tcl,ties)
	@$(call spares_case,tests/cases/spares_output_loaded.tcl,outputs)
	@$(call spares_case,tests/cases/spares_gated_clock.tcl,flops)
	@$(call spares_case,tests/cases/spares_chain_bypass.tcl,flops)
	@$(call spares_case,tests/cases/spares_flop_kept.tcl,dont-touch)
	@$(call spares_case,tests/cases/spares_two_columns.tcl,count reach:open reach:channel)
