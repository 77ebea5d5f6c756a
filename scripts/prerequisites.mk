# The long targets check their tools, the platform and the Python modules
# before any work, so that a machine that lacks one stops within seconds
# rather than after an hour of layout.
PYTHON ?= python3
TOOL_ROLES = SYNTH PNR SIM EQUIV
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PLATFORM_FILES = lib/NLDM lef/asap7_tech_1x_201209.lef gds KLayout/asap7.lyt verilog/stdcell
PREREQUISITE_COMMANDS = signoff klayout patch md5sum verilator

# module=package, for each module that the scripts import beyond the standard library
PYTHON_PACKAGES = pysat=python-sat

.PHONY: prerequisites check-prerequisites-case

c0 views: prerequisites

prerequisites:
	@failed=0; \
	for role in $(foreach role,$(TOOL_ROLES),$(role)=$($(role))); do \
	  if [ -z "$${role#*=}" ]; then echo "FAIL  prerequisites: $${role%%=*} is not set, $(TOOLS_MK) is missing"; failed=1; \
	  elif ! command -v $${role#*=} > /dev/null; then echo "FAIL  prerequisites: $${role#*=} ($${role%%=*}) is not on PATH"; failed=1; fi; \
	done; \
	for command in $(PREREQUISITE_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "FAIL  prerequisites: $$command is not on PATH"; failed=1; }; \
	done; \
	if [ -d $(PLATFORM_DIR) ]; then \
	  for file in $(PLATFORM_FILES); do \
	    test -e $(PLATFORM_DIR)/$$file || { echo "FAIL  prerequisites: $(PLATFORM_DIR)/$$file is missing"; failed=1; }; \
	  done; \
	else echo "FAIL  prerequisites: $(PLATFORM_DIR) is missing, FLOW_HOME must hold the ASAP7 platform"; failed=1; fi; \
	for entry in $(PYTHON_PACKAGES); do \
	  module=$${entry%%=*}; package=$${entry#*=}; \
	  $(PYTHON) -c "import $$module" 2> /dev/null && continue; \
	  echo "prerequisites: $(PYTHON) lacks the module $$module, installing $$package"; \
	  $(PYTHON) -m pip install --quiet $$package 2>&1 | tail -3; \
	  $(PYTHON) -c "import $$module" 2> /dev/null \
	    || { echo "FAIL  prerequisites: $(PYTHON) lacks the module $$module, and pip did not install $$package"; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "pass  prerequisites: tools, platform and Python modules"

# A PATH without the equivalence tool, an interpreter without python-sat and
# without pip, and a FLOW_HOME without the platform must each fail the check.
CASE_OUT = build/checks/prerequisites-case
CASE_PATH = $(abspath $(CASE_OUT))/bin:/usr/bin:/bin
CASE_PYTHON = $(shell $(PYTHON) -c 'import sys; print(sys.executable)')

check-prerequisites-case:
	@rm -rf $(CASE_OUT) && mkdir -p $(CASE_OUT)/bin
	@for command in $(filter-out $(EQUIV),$(foreach role,$(TOOL_ROLES),$($(role)))) $(PREREQUISITE_COMMANDS); do \
	  ln -s "$$(command -v $$command)" $(CASE_OUT)/bin/$$command || exit 1; \
	done
	@$(call expect_failure,check-prerequisites-case,PATH=$(CASE_PATH) $(MAKE) --no-print-directory prerequisites PYTHON=$(CASE_PYTHON),$(CASE_OUT)/path.log,^FAIL  prerequisites: $(EQUIV) .EQUIV. is not on PATH,a PATH without $(EQUIV))
	@$(PYTHON) -m venv --without-pip $(CASE_OUT)/python
	@$(call expect_failure,check-prerequisites-case,$(MAKE) --no-print-directory prerequisites PYTHON=$(CASE_OUT)/python/bin/python,$(CASE_OUT)/python.log,^FAIL  prerequisites: .* lacks the module pysat,an interpreter without python-sat and pip)
	@$(call expect_failure,check-prerequisites-case,$(MAKE) --no-print-directory prerequisites FLOW_HOME=$(abspath $(CASE_OUT))/flow,$(CASE_OUT)/platform.log,^FAIL  prerequisites: .*/platforms/asap7 is missing,a FLOW_HOME without the platform)

checks: check-prerequisites-case
