SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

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

.PHONY: synth equiv equiv-placed equiv-final equiv-selftest equiv-netlist-selftest

synth: $(SYNTH_OUT)/bonito_bpu.v

$(SYNTH_OUT)/bonito_bpu.v: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(DESIGN_JSON)
	@mkdir -p $(SYNTH_OUT)
	rm -rf $(SYNTH_OUT)/stages
	$(SYNTH) tools/synth.tcl $(SYNTH_OUT) $(SYNTH_SDC) $(THREADS) $(QUEUE_DEPTH) $(RTL_FILES) > $(SYNTH_OUT)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(SYNTH_OUT)/synth.log || true
	@cat $(SYNTH_OUT)/summary.rpt

equiv: $(SYNTH_OUT)/bonito_bpu.v
	tools/equiv.sh synth $< $(EQUIV_OUT)/synth $(QUEUE_DEPTH) $(THREADS) $(RTL_FILES)

equiv-placed: $(PLACED_NETLIST)
	tools/equiv.sh placed $< $(EQUIV_OUT)/placed $(QUEUE_DEPTH) $(THREADS) $(RTL_FILES)

# the routed netlists of both revisions, the speed grade and C0, which the
# sign-off's RTL comparison leaves partly to random cycles. C0 is proved in two
# steps, because its routed netlist against the patched RTL directly ends
# without an answer (exit 2, no relation between the registers found), while
# each step proves in minutes: the synthesized C0 netlist against the patched
# RTL, and the routed C0 netlist against the synthesized one.
C0_RTL_FILES = $(filter-out %/macros/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design_c0.json))

equiv-final: build/flow/final.v build/b0/final.v build/g1066/final.v build/c0/final.v build/c0-synth/bonito_bpu.v
	tools/equiv.sh placed build/flow/final.v $(EQUIV_OUT)/final-a0 $(QUEUE_DEPTH) $(THREADS) $(RTL_FILES)
	tools/equiv.sh placed build/b0/final.v $(EQUIV_OUT)/final-b0 $(QUEUE_DEPTH) $(THREADS) $(RTL_FILES)
	tools/equiv.sh placed build/g1066/final.v $(EQUIV_OUT)/final-1066 $(QUEUE_DEPTH) $(THREADS) $(RTL_FILES)
	tools/equiv.sh synth build/c0-synth/bonito_bpu.v $(EQUIV_OUT)/synth-c0 $(QUEUE_DEPTH) $(THREADS) $(C0_RTL_FILES)
	tools/equiv.sh netlist build/c0/final.v $(EQUIV_OUT)/final-c0 $(QUEUE_DEPTH) $(THREADS) build/c0-synth/bonito_bpu.v
	$(MAKE) --no-print-directory equiv-netlist-selftest

# The netlist comparison must reject the routed C0 netlist with one AND gate turned into an OR.
equiv-netlist-selftest: build/c0/final.v build/c0-synth/bonito_bpu.v
	@mkdir -p $(EQUIV_OUT)/netlist-selftest
	sed -f tests/cases/equiv_and_to_or.sed build/c0/final.v > $(EQUIV_OUT)/netlist-selftest/bonito_bpu.v
	@cmp -s build/c0/final.v $(EQUIV_OUT)/netlist-selftest/bonito_bpu.v && { echo "equiv-netlist-selftest: the bad netlist was not changed"; exit 1; } || true
	tools/equiv.sh netlist $(EQUIV_OUT)/netlist-selftest/bonito_bpu.v $(EQUIV_OUT)/netlist-selftest/run $(QUEUE_DEPTH) $(THREADS) build/c0-synth/bonito_bpu.v; \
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
	tools/equiv.sh synth $(EQUIV_OUT)/selftest/bonito_bpu.v $(EQUIV_OUT)/selftest/run $(QUEUE_DEPTH) $(THREADS) $(RTL_FILES); \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equiv-selftest: the bad netlist was rejected"; \
	  else echo "equiv-selftest: expected exit 1, got $$status"; exit 1; fi
