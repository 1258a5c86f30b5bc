include Makefile

CI_LOG := build/ci

# Three lanes run side by side, each step after the one before it in its lane: release 1.1's flow
# through global placement with its early check and scan tests, release 1.6's flow with its early
# check, and the function, simulation and proof steps that need no placement, followed by the other
# checks of both placed layouts. The flows of releases 1.3, 1.4 and 1.5.1 are left to make signoff:
# CI places release 1.6, which shares the slot. Each placement uses 8 threads, so the machine runs at
# most two at once. Every call of eco1-sources empties build/eco1/src.new, so the steps that make the
# ECO's copy all stay in the third lane.
CI_RELEASE := place-flow early scan scan-fails
CI_GRADE := lp1400-place-flow lp1400-early
CI_FUNCTION := signoff-function eco1-function g1400-function slot-function lp-function lp1400-function occ xstate \
               xstate-fails lp-edge-check lp-against-release placed-check placed-check-fails floorplan-check \
               floorplan-check-fails floorplan-check-pin-fails equivalence equivalence-fails lp1400-utilization \
               lp1400-equivalence lp1400-equivalence-fails lp1400-bands lp1400-bands-fails lp1400-floorplan-check
CI_LANES := CI_RELEASE CI_GRADE CI_FUNCTION
CI_STEPS := $(foreach lane,$(CI_LANES),$($(lane)))

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# each step leaves a PASS or FAIL line; a failing step whose name stands as a key in signoff/pending
# is a listed miss, printed with its reason and not counted as a failure. A step without a result
# counts as failed.
ci:
	@rm -rf $(CI_LOG)
	@mkdir -p $(CI_LOG)
	@$(MAKE) --no-print-directory lp-sources lp1400-sources > $(CI_LOG)/lp-sources.log 2>&1 || cat $(CI_LOG)/lp-sources.log
	@$(MAKE) --no-print-directory -j $(words $(CI_LANES)) -f scripts/ci.mk $(CI_STEPS:%=$(CI_LOG)/%.result) \
	  || echo "the lanes stopped early"
	@for step in $(CI_STEPS); do \
	    if [ -f $(CI_LOG)/$$step.result ]; then cat $(CI_LOG)/$$step.result >> $(CI_LOG)/results; \
	    else echo "FAIL $$step (no result)"; echo fail >> $(CI_LOG)/results; fi; \
	done
	@passed=$$(grep -c pass $(CI_LOG)/results); failed=$$(grep -c fail $(CI_LOG)/results); \
	 missed=$$(grep -c miss $(CI_LOG)/results); \
	 echo "listed misses: $$missed"; \
	 echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# lane order
lane_order = $(foreach rule,$(join $(patsubst %,$(CI_LOG)/%.result:,$(wordlist 2,$(words $(1)),$(1))), \
                                   $(patsubst %,$(CI_LOG)/%.result,$(filter-out $(lastword $(1)),$(1)))),$(eval $(rule)))
$(foreach lane,$(CI_LANES),$(call lane_order,$($(lane))))

# The patched copies of releases 1.5.1 and 1.6 are made before the lanes start, because a placement
# and a function step would otherwise write one at the same time. The third lane's checks of a placed layout wait for
# the placement and read it as it stands: they name the DEF, or pass make -o with the database, so
# that they neither hash the stage inputs nor rebuild a stage while the placement's lane hashes them.
$(CI_LOG)/placed-check.result: $(CI_LOG)/place-flow.result
$(CI_LOG)/lp1400-utilization.result: $(CI_LOG)/lp1400-place-flow.result

# the band check must fail on release 1.1's placed layout
$(CI_LOG)/lp1400-bands-fails.result: $(CI_LOG)/place-flow.result

# release 1.5's sources are checked by its function step first
$(CI_LOG)/lp-edge-check.result: $(CI_LOG)/lp-function.result

# both proofs with a changed gate work in build/equivalence_fails
$(CI_LOG)/lp1400-equivalence-fails.result: $(CI_LOG)/equivalence-fails.result

# A step runs in a make of its own without the lanes' job slots, because the flow's stages must run
# one at a time. Its report is printed with one write, so that the lanes' lines don't mix, and its
# time goes to build/ci/seconds.
$(CI_LOG)/%.result:
	@start=$$(date +%s); \
	if MAKEFLAGS= $(MAKE) --no-print-directory -f scripts/ci.mk ci-$* > $(CI_LOG)/$*.log 2>&1; then \
	    echo "PASS $*" > $(CI_LOG)/$*.report; echo pass > $@.new; \
	elif grep -q "^$*[[:space:]]" signoff/pending 2>/dev/null; then \
	    { echo "MISS $*, listed in signoff/pending: $$(grep "^$*[[:space:]]" signoff/pending | sed 's/^[^[:space:]]*[[:space:]]*//')"; \
	      tail -5 $(CI_LOG)/$*.log | sed 's/^/    /'; } > $(CI_LOG)/$*.report; \
	    echo miss > $@.new; \
	else \
	    { echo "FAIL $* (last lines of $(CI_LOG)/$*.log)"; tail -15 $(CI_LOG)/$*.log | sed 's/^/    /'; } > $(CI_LOG)/$*.report; \
	    echo fail > $@.new; \
	fi; \
	echo "$* $$(( $$(date +%s) - start ))" >> $(CI_LOG)/seconds
	@cat $(CI_LOG)/$*.report
	@mv $@.new $@

ci-signoff-function:
	signoff run signoff/txeq.toml --only lock,design,bench,coverage,mutants

# the ECO's configuration on the patched copy of the RTL, model and bench
ci-eco1-function:
	$(MAKE) --no-print-directory eco1-sources
	signoff run signoff/txeq_eco1.toml --only lock,design,bench --out build/signoff/txeq_eco1_function

ci-place-flow: place

ci-placed-check: $(BUILD)/place.def
	DEF=$(BUILD)/place.def openroad -exit -no_splash scripts/check_placed.tcl

# the check must reject a layout with two macros on top of each other
ci-placed-check-fails: $(BUILD)/place.def
	sed -E 's/(u_ref_b_ram\.u_macro fakeregfile_128x64 \+ FIXED \( )[0-9]+/\16000/' $(BUILD)/place.def > $(CI_LOG)/bad_macro.def
	! DEF=$(CI_LOG)/bad_macro.def openroad -exit -no_splash scripts/check_placed.tcl

ci-floorplan-check: $(BUILD)/place.def
	$(call run_check,$(BUILD)/place.def)

# the floorplan check must reject a layout with one macro of a pair turned away from its channel
ci-floorplan-check-fails: $(BUILD)/place.def
	sed -E 's/(u_ref_a_ram\.u_macro fakeregfile_128x64 \+ FIXED \( [0-9]+ [0-9]+ \) )FN/\1N/' $(BUILD)/place.def > $(CI_LOG)/bad_orientation.def
	grep -q 'u_ref_a_ram.u_macro fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* ) N ;' $(CI_LOG)/bad_orientation.def
	$(call run_check,$(CI_LOG)/bad_orientation.def); test $$? -ne 0

# and a layout with one AHB-Lite pin moved along its own edge, out of the pin plan's order
ci-floorplan-check-pin-fails: $(BUILD)/place.def
	@mkdir -p $(CI_LOG)
	sed -E '/^ *- haddr\[3\] \+ NET/,/;$$/ s/(FIXED \( )[0-9]+ /\190012 /' $(BUILD)/place.def > $(CI_LOG)/moved_pin.def
	grep -A3 -e '- haddr\[3\] + NET' $(CI_LOG)/moved_pin.def | grep -q 'FIXED ( 90012 42 )'
	$(call run_check,$(CI_LOG)/moved_pin.def) > $(CI_LOG)/moved_pin.log; test $$? -ne 0
	grep "FAIL\|haddr\[3\]" $(CI_LOG)/moved_pin.log
	grep -q "FAIL  south edge" $(CI_LOG)/moved_pin.log

ci-early: place
	signoff run signoff/txeq.toml --early $(BUILD)/place.def --out build/signoff/txeq_early

ci-equivalence: $(BUILD)/place.def
	$(MAKE) --no-print-directory -o $(BUILD)/place.odb equivalence

ci-equivalence-fails: $(BUILD)/place.def
	$(MAKE) --no-print-directory -o $(BUILD)/place.odb equivalence-fails

ci-occ:
	bash tests/occ/run.sh

ci-xstate:
	bash tests/xstate/run.sh

ci-xstate-fails:
	bash tests/xstate/run.sh --self-test

ci-scan: place
	bash tests/scan/run.sh $(BUILD)/place.def

ci-scan-fails: place
	bash tests/scan/run.sh $(BUILD)/place.def --self-test

# the 1400 grade's configuration on its patched copy
ci-g1400-function:
	$(MAKE) --no-print-directory g1400-sources
	signoff run signoff/txeq_1400.toml --only lock,design,bench --out build/signoff/txeq_1400_function

# the slot grade's configuration on the grade's patched copy
ci-slot-function:
	$(MAKE) --no-print-directory g1400-sources
	signoff run signoff/txeq_1400_slot.toml --only lock,design,bench --out build/signoff/txeq_1400_slot_function

# release 1.5: its configuration on its patched copy, its edges and its gates against release 1.2's
# RTL, then its flow through global placement in release 1.1's outline
ci-lp-function:
	$(MAKE) --no-print-directory lp-sources
	signoff run signoff/txeq_lp.toml --only lock,design,bench --out build/signoff/txeq_lp_function

ci-lp-edge-check:
	$(MAKE) --no-print-directory eco1-sources lp-sources
	$(MAKE) --no-print-directory lp-edge-check

# the proof reads the synthesized netlist, which release 1.5's placement builds at the same time: it
# takes the stages' own synthesis run instead, which gives the same netlist
ci-lp-against-release:
	$(MAKE) --no-print-directory lp-against-release LP_AGAINST_NETLIST=from-stages

ci-lp1400-function:
	$(MAKE) --no-print-directory lp1400-sources
	signoff run signoff/txeq_1400_lp.toml --only lock,design,bench --out build/signoff/txeq_1400_lp_function

# release 1.6's flow through global placement in release 1.1's outline, in place of release 1.5.1's,
# which make signoff builds
ci-lp1400-place-flow: lp1400-place

ci-lp1400-early: lp1400-place
	signoff run signoff/txeq_1400_lp.toml --early $(LP1400)/layout/place.def --out build/signoff/txeq_1400_lp_early

ci-lp1400-utilization: $(LP1400)/layout/floorplan.def
	$(LP1400_MAKE) -o $(LP1400)/layout/floorplan.odb check-utilization FLOORPLAN_DEF=$(LP1400)/layout/floorplan.def \
	  CHECKS=$(LP1400)/checks_ci

ci-lp1400-equivalence: $(LP1400)/layout/place.def
	$(LP1400_MAKE) -o $(LP1400)/layout/place.odb equivalence EQUIVALENCE_LAYOUT=$(LP1400)/layout/place.def \
	  EQUIVALENCE_DIR=$(LP1400)/equivalence_place REFERENCE_NETLIST=$(LP1400)/layout/synth.v

ci-lp1400-equivalence-fails: $(LP1400)/layout/place.def
	$(LP1400_MAKE) -o $(LP1400)/layout/place.odb equivalence-fails EQUIVALENCE_LAYOUT=$(LP1400)/layout/place.def \
	  REFERENCE_NETLIST=$(LP1400)/layout/synth.v

ci-lp1400-bands: $(LP1400)/layout/place.def
	$(LP1400_MAKE) -o $(LP1400)/layout/place.odb check-bands LAYOUT_DEF=$(LP1400)/layout/place.def CHECKS=$(LP1400)/checks_ci

# release 1.1's placed layout, which must fail the band check
ci-lp1400-bands-fails: $(BUILD)/place.def
	$(LP1400_MAKE) check-bands-fails BANDS_FAILS_DEF=$(BUILD)/place.def CHECKS=$(LP1400)/checks_ci

ci-lp1400-floorplan-check: $(LP1400)/layout/place.def
	$(LP1400_MAKE) -o $(LP1400)/layout/place.odb check