VIEWS_CHECK_OUT ?= $(CHECKS_OUT)/views
VIEWS_CASE_OUT ?= $(CHECKS_OUT)/views-case
VIEW_CHECK_CORNERS := SS TT FF
VIEW_CHECK_STEPS := abstract $(foreach corner,$(VIEW_CHECK_CORNERS),timing:func:$(corner) model:func:$(corner) timing:shift:$(corner) \
  $(if $(filter $(corner),$(SHIFT_VIEW_CORNERS)),model:shift:$(corner)))

.PHONY: check-views check-views-case

# $(call view_check,VIEWS,DEF,REPORT,OUT,STEPS,REFERENCE) runs the named sessions
# of the view check and counts their failures. A session that stops before its
# last line counts as one. REFERENCE is the views folder whose LEF the match
# step compares with.
define view_check
test -n "$(PNR)" || { echo "FAIL  PNR is not set"; exit 1; }; \
mkdir -p $(4) && rm -f $(4)/*.log $(4)/*.tsv && \
{ python3 scripts/signoff_slack.py $(3) $(4)/signoff_slack.tsv; \
  for step in $(5); do \
    log=$(4)/$$(echo $$step | tr : -).log; \
    CHECK_STEP=$$step CHECK_VIEWS=$(abspath $(1)) CHECK_DEF=$(abspath $(2)) CHECK_OUT=$(abspath $(4)) \
      CHECK_REFERENCE=$(if $(6),$(abspath $(6))) $(PNR) -exit scripts/check_views.tcl > $$log 2>&1; \
    grep -E '^(pass|FAIL)  ' $$log; \
    grep -q "^views $$step: done" $$log || echo "FAIL  $$step: the session stopped early, see $$log"; \
  done; } | tee $(4)/results.txt; \
failed=$$(grep -c '^FAIL' $(4)/results.txt); \
echo "$$failed checks failed"; \
test $$failed -eq 0
endef

# $(call view_checks,VARIANT,DEF,REPORT[,REFERENCE]) defines check-views-VARIANT,
# which holds the views of one layout to its routed DEF and its sign-off run,
# and its LEF to that of the layout REFERENCE where one is named.
define view_checks
.PHONY: check-views-$(1)
check-views-$(1): views-$(1) $(if $(4),views-$(4))
	@$$(call view_check,$(VIEWS_OUT)/$(1),$(2),$(3),$(VIEWS_CHECK_OUT)/$(1),$(VIEW_CHECK_STEPS) $(if $(4),match),$(if $(4),$(VIEWS_OUT)/$(4)))

check-views: check-views-$(1)
endef

$(eval $(call view_checks,a0,$(FLOW_OUT)/final.def,build/signoff/full/report.json))
check-views: check-views-case

# $(call view_case_views,NAME,VIEW) links the A0 views into a case folder, all
# but the one named, which the case then writes.
define view_case_views
rm -rf $(VIEWS_CASE_OUT)/$(1) && mkdir -p $(VIEWS_CASE_OUT)/$(1)/views && \
for file in $(abspath $(VIEWS_OUT)/a0)/bonito_bpu*; do ln -s $$file $(VIEWS_CASE_OUT)/$(1)/views/; done && \
rm $(VIEWS_CASE_OUT)/$(1)/views/$(2)
endef

# $(call view_case_run,NAME,STEPS) checks the case folder against A0
view_case_run = $(call view_check,$(VIEWS_CASE_OUT)/$(1)/views,$(FLOW_OUT)/final.def,build/signoff/full/report.json,$(VIEWS_CASE_OUT)/$(1),$(2),$(VIEWS_OUT)/a0)

# $(call view_case_check,NAME,STEPS,EXPECTED_LINE,INPUT)
define view_case_check
$(call expect_failure,check-views-case,$(call view_case_run,$(1),$(2)),$(VIEWS_CASE_OUT)/$(1).log,$(3),$(4))
endef

# $(call view_case_write,NAME,VIEW,SCRIPT) rewrites one A0 view with an awk
# script from tests/cases.
define view_case_write
$(call view_case_views,$(1),$(2)) && \
awk -f $(3) $(VIEWS_OUT)/a0/$(2) > $(VIEWS_CASE_OUT)/$(1)/views/$(2) || exit 1; \
if cmp -s $(VIEWS_OUT)/a0/$(2) $(VIEWS_CASE_OUT)/$(1)/views/$(2); then \
  echo "FAIL  check-views-case: $(3) did not change $(2)"; exit 1; \
fi
endef

# $(call view_case,NAME,VIEW,SCRIPT,STEPS,EXPECTED_LINE) must fail
define view_case
$(call view_case_write,$(1),$(2),$(3)); \
$(call view_case_check,$(1),$(4),$(5),$(3))
endef

# $(call view_case_passes,NAME,VIEW,SCRIPT,STEPS,EXPECTED_LINE) must pass with
# the expected line
define view_case_passes
$(call view_case_write,$(1),$(2),$(3)); \
( $(call view_case_run,$(1),$(4)) ) > $(VIEWS_CASE_OUT)/$(1).log 2>&1; \
if [ $$? -eq 0 ] && grep -E '$(5)' $(VIEWS_CASE_OUT)/$(1).log; then \
  echo "pass  check-views-case: the check passed on $(3)"; \
else \
  tail -20 $(VIEWS_CASE_OUT)/$(1).log; echo "FAIL  check-views-case: the check did not pass on $(3) with '$(5)'"; exit 1; \
fi
endef

# Each part of the check must fail on its own bad input. The parasitics of B0
# read against the A0 netlist are the stale view that a wrong copy would give.
# A Liberty setup arc 2 ps short of the layout must fail and one 2 ps over it
# must pass, and a scan input arc 2 ps short must fail in the shift Liberty.
check-views-case: views-a0 views-b0
	@$(call view_case,pin,bonito_bpu.lef,tests/cases/views_pin_moved.awk,abstract,^FAIL  lef-pin-shapes)
	@$(call view_case,supply,bonito_bpu.lef,tests/cases/views_supply_moved.awk,match,^FAIL  match-supply-pins)
	@$(call view_case,obstruction,bonito_bpu.lef,tests/cases/views_obstruction_cut.awk,match,^FAIL  match-obstructions)
	@$(call view_case,obstruction-own,bonito_bpu.lef,tests/cases/views_obstruction_cut.awk,abstract,^FAIL  lef-obstructions)
	@$(call view_case,heavy-net,bonito_bpu_SS.spef,tests/cases/views_heavy_net.awk,timing:func:SS,^FAIL  setup/func/SS)
	@$(call view_case_views,stale,bonito_bpu_SS.spef) && ln -s $(abspath $(VIEWS_OUT)/b0)/bonito_bpu_SS.spef $(VIEWS_CASE_OUT)/stale/views/ || exit 1; \
	  $(call view_case_check,stale,timing:func:SS,^FAIL  spef/SS,the B0 parasitics)
	@$(call view_case,late-setup,bonito_bpu_SS.lib,tests/cases/views_late_setup.awk,timing:func:SS model:func:SS,^FAIL  setup/SS fetch_)
	@$(call view_case,optimistic-setup,bonito_bpu_SS.lib,tests/cases/views_optimistic_setup.awk,timing:func:SS model:func:SS,^FAIL  setup/SS retire_)
	@$(call view_case_passes,pessimistic-setup,bonito_bpu_SS.lib,tests/cases/views_pessimistic_setup.awk,timing:func:SS model:func:SS,^pass  setup/SS retire_)
	@$(call view_case,shift-optimistic-setup,bonito_bpu_shift_SS.lib,tests/cases/views_shift_optimistic_setup.awk,timing:shift:SS model:shift:SS,^FAIL  setup/shift/SS scan_in)
