BUFFER_FLOW ?= $(or $(FLOW_OUT),build/flow)
BUFFER_DEF ?= $(firstword $(wildcard $(addprefix $(BUFFER_FLOW)/,final.def route.def cts.def place.def)))
BUFFER_SPEF ?= $(wildcard $(basename $(BUFFER_DEF)).spef)
BUFFER_SDC ?= constraints/bonito_bpu.sdc
BUFFER_MODE ?= func
BUFFER_VARIANT ?=
BUFFER_GROUPS ?= 15
BUFFER_PATHS ?= 100
BUFFER_OUT ?= build/checks/buffer-origins

.PHONY: buffer-origins buffer-origins-case

# $(call buffer_origins,OUT,CASE)
define buffer_origins
test -n "$(BUFFER_DEF)" || { echo "FAIL  origins: no layout database in $(BUFFER_FLOW)"; exit 1; }; \
test -n "$(PNR)" || { echo "FAIL  origins: PNR is not set"; exit 1; }; \
mkdir -p $(1) && \
{ CHECK_DEF=$(abspath $(BUFFER_DEF)) CHECK_SDC=$(abspath $(BUFFER_SDC)) CHECK_SPEF=$(abspath $(BUFFER_SPEF)) CHECK_CASE=$(2) \
    ORIGINS_GROUPS=$(BUFFER_GROUPS) ORIGINS_PATHS=$(BUFFER_PATHS) \
    SIGNOFF_MODE=$(BUFFER_MODE) $(if $(BUFFER_VARIANT),BPU_VARIANT=$(BUFFER_VARIANT)) \
    $(PNR) -exit scripts/buffer_origins.tcl > $(1)/origins.log 2>&1; \
  status=$$?; \
  if grep -q '^database:' $(1)/origins.log; then sed -n '/^case:/p; /^database:/,$$p' $(1)/origins.log; else tail -20 $(1)/origins.log; fi; \
  test $$status -eq 0 && grep -q '^origins: every added cell' $(1)/origins.log; }
endef

# added buffers and inverters of the latest layout in FLOW_OUT, by origin, block and signal
buffer-origins:
	@$(call buffer_origins,$(BUFFER_OUT),)

# A buffer with a name that no step of the flow gives must stop the count.
buffer-origins-case:
	@mkdir -p $(BUFFER_OUT)-case
	@( $(call buffer_origins,$(BUFFER_OUT)-case,tests/cases/buffer_origins_unknown_name.tcl) ) > $(BUFFER_OUT)-case.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q '^FAIL  origins: spare_buffer ' $(BUFFER_OUT)-case.log; then \
	  grep '^FAIL' $(BUFFER_OUT)-case.log; echo "pass  buffer-origins-case: the count failed on tests/cases/buffer_origins_unknown_name.tcl"; \
	else \
	  tail -20 $(BUFFER_OUT)-case.log; echo "FAIL  buffer-origins-case: the count did not fail on tests/cases/buffer_origins_unknown_name.tcl"; exit 1; \
	fi

checks: buffer-origins-case

# Area by stage and the correlation of placement's slew estimate with the routed
# layout, for the stage databases in ACCOUNT_FLOW. Points are given of the
# layout's own core and of ACCOUNT_REFERENCE_CORE.
ACCOUNT_FLOW ?= $(or $(FLOW_OUT),build/flow)
ACCOUNT_NAME ?= $(notdir $(ACCOUNT_FLOW))
ACCOUNT_VARIANT ?= a0
ACCOUNT_REFERENCE_CORE ?=
ACCOUNT_LIMITS ?= 75 100
ACCOUNT_OUT ?= build/account/$(ACCOUNT_NAME)

.PHONY: area-account area-account-case slew-correlation

# $(call account_session,SCRIPT,LOG,VARIABLES)
define account_session
test -n "$(PNR)" || { echo "FAIL  account: PNR is not set"; exit 1; }; \
mkdir -p $(ACCOUNT_OUT) && \
FLOW_OUT=$(abspath $(ACCOUNT_FLOW)) FLOW_GRADE_SETTINGS= \
  BPU_VARIANT=$(ACCOUNT_VARIANT) ACCOUNT_OUT=$(abspath $(ACCOUNT_OUT)) $(3) \
  $(PNR) -exit $(1) > $(ACCOUNT_OUT)/$(2).log 2>&1
endef

area-account:
	@$(call account_session,scripts/area_account.tcl,account,ACCOUNT_REFERENCE_CORE=$(ACCOUNT_REFERENCE_CORE) ACCOUNT_LIMITS="$(ACCOUNT_LIMITS)" ACCOUNT_CASE=$(ACCOUNT_CASE)); \
	status=$$?; \
	awk '/^account:/ { shown = 1 } (shown || /^(case:|FAIL)/) && !/^\[/' $(ACCOUNT_OUT)/account.log; \
	test $$status -eq 0 && grep -q '^account: done' $(ACCOUNT_OUT)/account.log

# A repair buffer with a name that no step of the flow gives must stop the account.
area-account-case:
	@$(MAKE) --no-print-directory area-account ACCOUNT_OUT=$(ACCOUNT_OUT)-case \
	  ACCOUNT_CASE=$(abspath tests/cases/buffer_origins_unknown_name.tcl) > $(ACCOUNT_OUT)-case.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q '^FAIL  account: spare_buffer ' $(ACCOUNT_OUT)-case.log; then \
	  grep '^FAIL' $(ACCOUNT_OUT)-case.log; echo "pass  area-account-case: the account failed on tests/cases/buffer_origins_unknown_name.tcl"; \
	else \
	  tail -20 $(ACCOUNT_OUT)-case.log; echo "FAIL  area-account-case: the account did not fail on tests/cases/buffer_origins_unknown_name.tcl"; exit 1; \
	fi

# The placed estimates are read in one session and the routed layout in a
# second, which compares them. The margins are those with which the layouts
# read here were repaired on global routes and after the tree, in percent.
ACCOUNT_SLEW_LIMIT ?= $(if $(filter a0,$(ACCOUNT_VARIANT)),100,75)
ACCOUNT_SLEW_MARGINS ?= 20 25

slew-correlation:
	@$(call account_session,scripts/slew_correlation.tcl,estimates,CORRELATION_STEP=place CORRELATION_LIMIT=$(ACCOUNT_SLEW_LIMIT) CORRELATION_MARGINS="$(ACCOUNT_SLEW_MARGINS)") \
	  && grep '^correlation:' $(ACCOUNT_OUT)/estimates.log || { grep -E '^(FAIL|Error)' $(ACCOUNT_OUT)/estimates.log || tail -20 $(ACCOUNT_OUT)/estimates.log; exit 1; }
	@$(call account_session,scripts/slew_correlation.tcl,correlation,CORRELATION_STEP=final CORRELATION_LIMIT=$(ACCOUNT_SLEW_LIMIT) CORRELATION_MARGINS="$(ACCOUNT_SLEW_MARGINS)"); \
	status=$$?; \
	awk '/^correlation:/ { shown = 1 } (shown || /^FAIL/) && !/^\[/' $(ACCOUNT_OUT)/correlation.log; \
	test $$status -eq 0 && grep -q '^correlation: done' $(ACCOUNT_OUT)/correlation.log
