# The README's test command, which CI runs on a clean checkout.
SIGNOFF_CONFIG := signoff/bonito_bpu.toml
SIGNOFF_OUT := build/signoff

.PHONY: test test-function test-c0 test-flow test-early test-grade

test: test-function test-c0 test-flow test-early test-grade

# bench on the RTL, coverage and mutants
test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/test-function

# the C0 bench, coverage and mutants on the patched RTL
test-c0: c0-src
	signoff run signoff/bonito_bpu_c0.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/test-function-c0

# The placed netlist is written with the placed database, so that parallel
# make waits for placement before it compares the netlist.
build/flow/place.v: place ;

# flow through placement, equivalence of the placed netlist, floorplan and scan targets
test-flow: place equiv-placed equiv-selftest equiv-netlist-selftest check

# constraints and taps of the placed design
test-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/place.def --out $(SIGNOFF_OUT)/test-early

# the speed grade through placement, and its constraints and taps
test-grade: place
	$(MAKE) --no-print-directory grade-place
	signoff run signoff/bonito_bpu_1066.toml --early build/g1066/place.def --out $(SIGNOFF_OUT)/test-early-1066
