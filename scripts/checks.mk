SIM_OPTIONS_MK ?= tools/sim_options.mk
-include $(SIM_OPTIONS_MK)

CHECKS_OUT ?= build/checks
CHECK_FLOW ?= $(or $(FLOW_OUT),build/flow)
CHECK_SDC ?= constraints/bonito_bpu.sdc
CHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_MACROS ?= $(wildcard rtl/macros/*.sv)

# the latest database and netlist that the flow has written, and parasitics beside the database if any
CHECK_DEF ?= $(firstword $(wildcard $(addprefix $(CHECK_FLOW)/,final.def route.def cts.def place.def)))
CHECK_NETLIST ?= $(firstword $(wildcard $(addprefix $(CHECK_FLOW)/,final.v route.v cts.v place.v)))
CHECK_SPEF ?= $(wildcard $(basename $(CHECK_DEF)).spef)

# the routed database, which the lead check extracts itself, and a layout's own tree settings
CHECK_ODB ?= $(wildcard $(CHECK_FLOW)/final.odb)
CHECK_SETTINGS ?=

SCAN_OUT ?= $(CHECKS_OUT)/scan
RESET_X_OUT ?= $(CHECKS_OUT)/reset-x
CLOCK_OUT ?= $(CHECKS_OUT)/clock
TARGETS_OUT ?= $(CHECKS_OUT)/targets
LEAD_OUT ?= $(CHECKS_OUT)/macro-lead
LEAD_CORNERS ?= FF SS

CHECKS := check-scan check-scan-case check-reset-x check-reset-x-case check-clock check-clock-case check-targets check-targets-case \
  check-macro-lead check-macro-lead-case

.PHONY: checks $(CHECKS) check-targets-case-run

checks: $(CHECKS)

# $(call scan_shift,NETLIST,OUT)
define scan_shift
test -n "$(1)" || { echo "FAIL  scan-shift: no netlist in $(CHECK_FLOW)"; exit 1; }; \
mkdir -p $(2) && \
echo "scan-shift: $(1)" && \
python3 scripts/scan_chains.py $(1) -o $(2)/chains.svh && \
python3 scripts/kit_models.py $(1) -o $(2)/cells.v && \
{ $(call simulate,scan_shift_tb,$(2),scripts/scan_shift_tb.sv $(1) $(CHECK_MACROS),$(2)/cells.v,$(2)/sim.log); \
  status=$$?; \
  grep -E '^(pass|FAIL|FIGURE|scan-shift)' $(2)/sim.log || tail -20 $(2)/sim.log; \
  test $$status -eq 0 && grep -q '^scan-shift: PASS' $(2)/sim.log; }
endef

# $(call reset_x,RTL_FILES,OUT)
define reset_x
mkdir -p $(2) && \
python3 scripts/kit_models.py $(1) -o $(2)/cells.v && \
{ $(call simulate,reset_x_tb,,scripts/reset_x_tb.sv $(1) $(CHECK_MACROS),$(2)/cells.v,$(2)/sim.log); \
  status=$$?; \
  grep -E '^(pass|FAIL|FIGURE|reset-x)' $(2)/sim.log || tail -20 $(2)/sim.log; \
  test $$status -eq 0 && grep -q '^reset-x: PASS' $(2)/sim.log; }
endef

# $(call layout_check,SCRIPT,OUT,CASE)
define layout_check
test -n "$(CHECK_DEF)" || { echo "FAIL  no database in $(CHECK_FLOW)"; exit 1; }; \
test -n "$(PNR)" || { echo "FAIL  PNR is not set"; exit 1; }; \
mkdir -p $(2) && \
{ CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_SDC=$(abspath $(CHECK_SDC)) CHECK_SPEF=$(abspath $(CHECK_SPEF)) CHECK_CASE=$(3) \
    $(PNR) -exit $(1) > $(2)/check.log 2>&1; \
  status=$$?; \
  if grep -q '^database:' $(2)/check.log; then sed -n '/^case:/p; /^database:/,$$p' $(2)/check.log; else tail -20 $(2)/check.log; fi; \
  test $$status -eq 0 && grep -q '^0 checks failed' $(2)/check.log; }
endef

# $(call lead_check,OUT,CASE,CORNERS)
define lead_check
test -n "$(CHECK_ODB)" || { echo "FAIL  macro-lead: no final.odb in $(CHECK_FLOW)"; exit 1; }; \
test -n "$(PNR)" || { echo "FAIL  PNR is not set"; exit 1; }; \
mkdir -p $(1) && \
failed=0; \
for corner in $(3); do \
  CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SDC=$(abspath $(CHECK_SDC)) CHECK_CASE=$(2) CHECK_CORNER=$$corner \
    CHECK_SETTINGS=$(CHECK_SETTINGS) $(PNR) -exit scripts/check_macro_lead.tcl > $(1)/$$corner.log 2>&1; \
  status=$$?; \
  if grep -q '^database:' $(1)/$$corner.log; then sed -n '/^case:/p; /^database:/,$$p' $(1)/$$corner.log; else tail -20 $(1)/$$corner.log; fi; \
  test $$status -eq 0 && grep -q '^0 checks failed' $(1)/$$corner.log || failed=1; \
done; \
test $$failed -eq 0
endef

# $(call expect_failure,NAME,COMMAND,LOG,EXPECTED_LINE,INPUT)
define expect_failure
mkdir -p $(dir $(3)); \
( $(2) ) > $(3) 2>&1; \
if [ $$? -ne 0 ] && grep -E '$(4)' $(3); then \
  echo "pass  $(1): the check failed on $(5)"; \
else \
  tail -20 $(3); echo "FAIL  $(1): the check did not fail on $(5) with '$(4)'"; exit 1; \
fi
endef

check-scan:
	@test -f $(SIM_OPTIONS_MK) || { echo "FAIL  scan-shift: $(SIM_OPTIONS_MK) is missing"; exit 1; }
	@$(call scan_shift,$(CHECK_NETLIST),$(SCAN_OUT))

check-scan-case:
	@test -n "$(CHECK_NETLIST)" || { echo "FAIL  check-scan-case: no netlist in $(CHECK_FLOW)"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/scan-case
	@sed -f tests/cases/scan_enable_low.sed $(CHECK_NETLIST) > $(CHECKS_OUT)/scan-case/netlist.v
	@! cmp -s $(CHECK_NETLIST) $(CHECKS_OUT)/scan-case/netlist.v || { echo "FAIL  check-scan-case: the netlist was not changed"; exit 1; }
	@$(call expect_failure,check-scan-case,$(call scan_shift,$(CHECKS_OUT)/scan-case/netlist.v,$(CHECKS_OUT)/scan-case),$(CHECKS_OUT)/scan-case/check.log,^FAIL  chain,tests/cases/scan_enable_low.sed)

check-reset-x:
	@test -f $(SIM_OPTIONS_MK) || { echo "FAIL  reset-x: $(SIM_OPTIONS_MK) is missing"; exit 1; }
	@$(call reset_x,$(CHECK_RTL),$(RESET_X_OUT))

# $(call reset_x_case,SED_SCRIPT,RTL_FILE,EXPECTED_LINE)
define reset_x_case
mkdir -p $(CHECKS_OUT)/reset-x-case/$(basename $(notdir $(1))) && \
sed -f $(1) $(2) > $(CHECKS_OUT)/reset-x-case/$(basename $(notdir $(1)))/$(notdir $(2)) || exit 1; \
if cmp -s $(2) $(CHECKS_OUT)/reset-x-case/$(basename $(notdir $(1)))/$(notdir $(2)); then \
  echo "FAIL  check-reset-x-case: $(1) did not change $(2)"; exit 1; \
fi; \
$(call expect_failure,check-reset-x-case,$(call reset_x,$(patsubst $(2),$(CHECKS_OUT)/reset-x-case/$(basename $(notdir $(1)))/$(notdir $(2)),$(CHECK_RTL)),$(CHECKS_OUT)/reset-x-case/$(basename $(notdir $(1)))),$(CHECKS_OUT)/reset-x-case/$(basename $(notdir $(1))).log,$(3),$(1))
endef

# The loop counters' missed reset shows as a loop predictor that never overrides,
# because the RTL's if statements read an unknown count as false.
check-reset-x-case:
	@$(call reset_x_case,tests/cases/reset_x_gate.sed,rtl/bpu_loop_counters.sv,^FAIL  traffic)
	@$(call reset_x_case,tests/cases/reset_x_ctrl.sed,rtl/bpu_registers.sv,^FAIL  core outputs)

check-clock:
	@$(call layout_check,scripts/check_clock.tcl,$(CLOCK_OUT),$(CHECK_CASE))

check-clock-case:
	@$(call expect_failure,check-clock-case,$(call layout_check,scripts/check_clock.tcl,$(CHECKS_OUT)/clock-case,tests/cases/clock_detour.tcl),$(CHECKS_OUT)/clock-case.log,^FAIL  insertion,tests/cases/clock_detour.tcl)

check-targets:
	@$(call layout_check,scripts/check_targets.tcl,$(TARGETS_OUT),$(CHECK_CASE))

check-targets-case:
	@$(call expect_failure,check-targets-case,$(call layout_check,scripts/check_targets.tcl,$(CHECKS_OUT)/targets-case,tests/cases/targets_slvt.tcl),$(CHECKS_OUT)/targets-case.log,^FAIL  slvt,tests/cases/targets_slvt.tcl)

check-macro-lead:
	@$(call lead_check,$(LEAD_OUT),$(CHECK_CASE),$(LEAD_CORNERS))

# A macro clocked through a chain of delay buffers must fail the floor at FF.
check-macro-lead-case:
	@$(call expect_failure,check-macro-lead-case,$(call lead_check,$(CHECKS_OUT)/macro-lead-case,tests/cases/macro_lead_late_clock.tcl,FF),$(CHECKS_OUT)/macro-lead-case.log,^FAIL  lead:u_lht0 ,tests/cases/macro_lead_late_clock.tcl)
# A database without one of the twelve macros must fail the count.
	@$(call expect_failure,check-macro-lead-case,$(call lead_check,$(CHECKS_OUT)/macro-lead-missing,tests/cases/macro_lead_missing_macro.tcl,FF),$(CHECKS_OUT)/macro-lead-missing.log,^FAIL  macros ,tests/cases/macro_lead_missing_macro.tcl)

# one bad input of the target check, named by CASE and the line it must print
check-targets-case-run:
	@$(call expect_failure,check-targets-case,$(call layout_check,scripts/check_targets.tcl,$(CHECKS_OUT)/$(CASE_NAME),$(CASE)),$(CHECKS_OUT)/$(CASE_NAME).log,$(CASE_LINE),$(CASE))

# A guide line cut short and a file without guides must both stop the congestion map.
.PHONY: check-congestion-map-case
checks: check-congestion-map-case
check-congestion-map-case:
	@test -n "$(CHECK_DEF)" || { echo "FAIL  check-congestion-map-case: no database in $(CHECK_FLOW)"; exit 1; }
	@$(call expect_failure,check-congestion-map-case,python3 scripts/congestion_map.py $(CHECK_DEF) $(CHECKS_OUT)/congestion-map-case/map.png --guides tests/cases/congestion_cut_line.guide, \
	  $(CHECKS_OUT)/congestion-map-case/cut-line.log,^congestion_map: .* line 4: cannot parse,tests/cases/congestion_cut_line.guide)
	@$(call expect_failure,check-congestion-map-case,python3 scripts/congestion_map.py $(CHECK_DEF) $(CHECKS_OUT)/congestion-map-case/map.png --guides /dev/null, \
	  $(CHECKS_OUT)/congestion-map-case/empty.log,^congestion_map: no guides in ,an empty guide file)
