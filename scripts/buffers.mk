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
