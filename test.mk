# The README's test command, which CI runs on a clean checkout.
SIGNOFF_CONFIG := signoff/bonito_bpu.toml
SIGNOFF_OUT := build/signoff

# cores of each bench, coverage and mutant run
TEST_JOBS ?= $(THREADS)

.PHONY: test test-function test-c0 test-p1 test-flow test-early test-grade test-grade-synth

test: test-function test-c0 test-p1 test-flow test-early test-grade

# bench on the RTL, coverage and mutants
test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(TEST_JOBS) --out $(SIGNOFF_OUT)/test-function

# the C0 bench, coverage and mutants on the patched RTL
test-c0: c0-src
	signoff run signoff/bonito_bpu_c0.toml --only lock,design,bench,coverage,mutants -j $(TEST_JOBS) --out $(SIGNOFF_OUT)/test-function-c0

# the P1 bench, coverage and mutants on its patched RTL
test-p1: p1-src
	signoff run signoff/bonito_bpu_portrait_p1.toml --only lock,design,bench,coverage,mutants -j $(TEST_JOBS) --out $(SIGNOFF_OUT)/test-function-p1

# The placed netlist is written with the placed database, so that parallel
# make waits for placement before it compares the netlist.
build/flow/place.v: place ;

# flow through placement, equivalence of the placed netlist, floorplan and scan targets
test-flow: place equiv-placed equiv-selftest equiv-netlist-selftest check

# constraints and taps of the placed design
test-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/place.def --out $(SIGNOFF_OUT)/test-early

# The grade is synthesized beside A0 and placed once A0's floorplan has placed
# the pins that the grade copies.
test-grade: test-grade-synth $(FLOW_OUT)/floorplan.odb
	$(GRADE_MAKE) place
	signoff run signoff/bonito_bpu_1066.toml --early $(GRADE_OUT)/place.def --out $(SIGNOFF_OUT)/test-early-1066

test-grade-synth:
	$(GRADE_MAKE) synth
