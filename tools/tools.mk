SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
ECO_MAP := tools/map_patch.sh

THREADS ?= 4
DESIGN_JSON ?= design.json
SYNTH_SDC ?= constraints/bonito_bpu.sdc
SYNTH_OUT ?= build/synth
EQUIV_OUT ?= build/equiv
QUEUE_DEPTH ?= default

# RTL for synthesis, from design.json; the macro models are for simulation only
RTL_FILES ?= $(filter-out rtl/macros/%,$(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))))

# the flow writes this netlist after global placement
PLACED_NETLIST ?= build/flow/place.v

.PHONY: synth equiv equiv-placed equiv-final equiv-portrait equiv-p1 equiv-selftest equiv-netlist-selftest

synth: $(SYNTH_OUT)/bonito_bpu.v

$(SYNTH_OUT)/bonito_bpu.v: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(DESIGN_JSON)
	@mkdir -p $(SYNTH_OUT)
	rm -rf $(SYNTH_OUT)/stages
	$(SYNTH) tools/synth.tcl $(SYNTH_OUT) $(SYNTH_SDC) $(THREADS) $(QUEUE_DEPTH) $(RTL_FILES) > $(SYNTH_OUT)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(SYNTH_OUT)/synth.log || true
	@cat $(SYNTH_OUT)/summary.rpt

# eqcheck's search for a relation between the registers of a netlist and the
# RTL, without hints, ended with or without a proof from run to run and by
# thread count. Every proof is therefore guided: the synthesized netlist against
# the RTL with the stages of synthesis, and a placed or routed netlist against
# the synthesized one, whose registers keep their names. The thread count is
# fixed here, so that CI and the release run the same jobs.
EQUIV_THREADS := 4

# $(call equiv_synth,NAME,SYNTHESIZED_NETLIST,RTL_FILES)
equiv_synth = tools/equiv.sh synth $(2) $(EQUIV_OUT)/$(1) $(QUEUE_DEPTH) $(EQUIV_THREADS) $(3)

# $(call equiv_netlist,NAME,NETLIST,SYNTHESIZED_NETLIST)
equiv_netlist = tools/equiv.sh netlist $(2) $(EQUIV_OUT)/$(1) $(QUEUE_DEPTH) $(EQUIV_THREADS) $(3)

equiv: $(SYNTH_OUT)/bonito_bpu.v
	$(call equiv_synth,synth,$<,$(RTL_FILES))

equiv-placed: $(PLACED_NETLIST) equiv
	$(call equiv_netlist,placed,$<,$(SYNTH_OUT)/bonito_bpu.v)

# The routed netlists of both revisions, the speed grade, C0 and the portrait
# layout. B0 is an ECO on A0, so both stand on A0's synthesized netlist, and the
# portrait layout is built from C0's. The sign-off's own RTL comparison leaves
# some of their points to random cycles.
C0_RTL_FILES = $(filter-out %/macros/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design_c0.json))

equiv-final: prerequisites build/synth/bonito_bpu.v build/g1066-synth/bonito_bpu.v build/c0-synth/bonito_bpu.v \
  build/flow/final.v build/b0/final.v build/g1066/final.v build/c0/final.v build/portrait/final.v \
  build/p1-synth/bonito_bpu.v build/p1/final.v
	$(call equiv_synth,synth-a0,build/synth/bonito_bpu.v,$(RTL_FILES))
	$(call equiv_synth,synth-1066,build/g1066-synth/bonito_bpu.v,$(RTL_FILES))
	$(call equiv_synth,synth-c0,build/c0-synth/bonito_bpu.v,$(C0_RTL_FILES))
	$(call equiv_netlist,final-a0,build/flow/final.v,build/synth/bonito_bpu.v)
	$(call equiv_netlist,final-b0,build/b0/final.v,build/synth/bonito_bpu.v)
	$(call equiv_netlist,final-1066,build/g1066/final.v,build/g1066-synth/bonito_bpu.v)
	$(call equiv_netlist,final-c0,build/c0/final.v,build/c0-synth/bonito_bpu.v)
	$(call equiv_netlist,final-portrait,build/portrait/final.v,build/c0-synth/bonito_bpu.v)
	$(call equiv_synth,synth-p1,build/p1-synth/bonito_bpu.v,$(P1_RTL_FILES))
	EQUIV_REGISTER_NAMES=$(abspath build/p1/registers.txt) $(call equiv_netlist,final-p1,build/p1/final.v,build/p1-synth/bonito_bpu.v)
	$(MAKE) --no-print-directory equiv-selftest
	$(MAKE) --no-print-directory equiv-netlist-selftest EQUIV_CASE_NETLIST=build/c0/final.v EQUIV_CASE_GOLDEN=build/c0-synth/bonito_bpu.v

# the P1 stepping alone, against its own patched RTL
P1_RTL_FILES = $(filter-out %/macros/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design_p1.json))

equiv-p1: build/p1/final.v build/p1-synth/bonito_bpu.v
	$(call equiv_synth,synth-p1,build/p1-synth/bonito_bpu.v,$(P1_RTL_FILES))
	EQUIV_REGISTER_NAMES=$(abspath build/p1/registers.txt) $(call equiv_netlist,final-p1,build/p1/final.v,build/p1-synth/bonito_bpu.v)

# the portrait layout alone
equiv-portrait: build/portrait/final.v build/c0-synth/bonito_bpu.v
	$(call equiv_synth,synth-c0,build/c0-synth/bonito_bpu.v,$(C0_RTL_FILES))
	$(call equiv_netlist,final-portrait,build/portrait/final.v,build/c0-synth/bonito_bpu.v)

# The netlist comparison must reject a placed or routed netlist with one AND
# gate turned into an OR.
EQUIV_CASE_NETLIST ?= $(PLACED_NETLIST)
EQUIV_CASE_GOLDEN ?= $(SYNTH_OUT)/bonito_bpu.v

equiv-netlist-selftest: $(EQUIV_CASE_NETLIST) $(EQUIV_CASE_GOLDEN)
	@mkdir -p $(EQUIV_OUT)/netlist-selftest
	sed -f tests/cases/equiv_and_to_or.sed $(EQUIV_CASE_NETLIST) > $(EQUIV_OUT)/netlist-selftest/bonito_bpu.v
	@cmp -s $(EQUIV_CASE_NETLIST) $(EQUIV_OUT)/netlist-selftest/bonito_bpu.v && { echo "equiv-netlist-selftest: the bad netlist was not changed"; exit 1; } || true
	$(call equiv_netlist,netlist-selftest/run,$(EQUIV_OUT)/netlist-selftest/bonito_bpu.v,$(EQUIV_CASE_GOLDEN)); \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equiv-netlist-selftest: the bad netlist was rejected"; \
	  else echo "equiv-netlist-selftest: expected exit 1, got $$status"; exit 1; fi

# The equivalence job must reject a netlist with one AND gate turned into an OR.
equiv-selftest: $(SYNTH_OUT)/bonito_bpu.v
	@mkdir -p $(EQUIV_OUT)/selftest
	sed -f tests/cases/equiv_and_to_or.sed $< > $(EQUIV_OUT)/selftest/bonito_bpu.v
	@cmp -s $< $(EQUIV_OUT)/selftest/bonito_bpu.v && { echo "equiv-selftest: the bad netlist was not changed"; exit 1; } || true
	rm -rf $(EQUIV_OUT)/selftest/stages
	cp -r $(SYNTH_OUT)/stages $(EQUIV_OUT)/selftest/stages
	$(call equiv_synth,selftest/run,$(EQUIV_OUT)/selftest/bonito_bpu.v,$(RTL_FILES)); \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equiv-selftest: the bad netlist was rejected"; \
	  else echo "equiv-selftest: expected exit 1, got $$status"; exit 1; fi

# the router's own options and commands, which the layout scripts name by role
export FLOW_TOOL_HOOKS := $(abspath tools/layout_hooks.tcl)
