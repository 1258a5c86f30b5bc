include Makefile

CI_LOG := build/ci
RELEASE_PLACED := build/txeq/layout/place.def
LP1400_PLACED := build/txeq_1400_lp/layout/place.def

# Three lanes run side by side, each step after the one before it in its lane: release 1.1's flow
# through global placement with its early check, scan tests and the link reset bench on its
# synthesized netlist, release 1.6's flow with its early check and the link reset bench's failing
# twin, and the function, simulation and proof steps that need no placement, followed by the other
# checks of both placed layouts. The flows of releases 1.3, 1.4 and 1.5.1 are left to make signoff:
# CI places release 1.6, which shares the slot. Each placement uses 8 threads, so the machine runs at
# most two at once.
CI_RELEASE := place-flow early scan scan-fails link-reset
CI_GRADE := lp1400-place-flow lp1400-early link-reset-fails
CI_FUNCTION := signoff-function eco1-function g1400-function slot-function lp-function lp1400-function occ xstate \
               xstate-fails lms-status eco1-lms-status lp-lms-status lms-status-fails lp-edge-check lp-against-release placed-check placed-check-fails floorplan-check \
               floorplan-check-fails floorplan-check-pin-fails equivalence equivalence-fails lp1400-utilization \
               lp1400-equivalence lp1400-equivalence-fails lp1400-bands lp1400-bands-fails lp1400-floorplan-check
CI_STEPS := $(CI_RELEASE) $(CI_GRADE) $(CI_FUNCTION)
PATCHED_CONFIGURATIONS := txeq_eco1 txeq_1400 txeq_1400_slot txeq_lp txeq_1400_lp

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# The patched copies are made before the lanes start, because a placement and a function step of one
# configuration would otherwise write its copy at the same time. Each step leaves a PASS or FAIL line;
# a failing step whose name stands as a key in signoff/pending is a listed miss, printed with its reason
# and not counted as a failure. A step without a result counts as failed.
ci:
	@rm -rf $(CI_LOG)
	@mkdir -p $(CI_LOG)
	@(status=0; for configuration in $(PATCHED_CONFIGURATIONS); do \
	  $(MAKE) --no-print-directory CONFIGURATION=$$configuration sources || status=1; \
	done; exit $$status) > $(CI_LOG)/sources.log 2>&1 || cat $(CI_LOG)/sources.log
	@$(MAKE) --no-print-directory -j 3 -f scripts/ci.mk $(CI_STEPS:%=$(CI_LOG)/%.result) \
	  || echo "the lanes stopped early"
	@for step in $(CI_STEPS); do \
	    if [ -f $(CI_LOG)/$$step.result ]; then cat $(CI_LOG)/$$step.result >> $(CI_LOG)/results; \
	    else echo "FAIL $$step (no result)"; echo fail >> $(CI_LOG)/results; fi; \
	done
	@passed=$$(grep -c pass $(CI_LOG)/results); failed=$$(grep -c fail $(CI_LOG)/results); \
	 missed=$$(grep -c miss $(CI_LOG)/results); \
	 echo "listed misses: $$missed"; \
	 echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# release 1.1's lane
$(CI_LOG)/early.result: $(CI_LOG)/place-flow.result
$(CI_LOG)/scan.result: $(CI_LOG)/early.result
$(CI_LOG)/scan-fails.result: $(CI_LOG)/scan.result
$(CI_LOG)/link-reset.result: $(CI_LOG)/scan-fails.result

# release 1.6's lane
$(CI_LOG)/lp1400-early.result: $(CI_LOG)/lp1400-place-flow.result
$(CI_LOG)/link-reset-fails.result: $(CI_LOG)/lp1400-early.result

# the function lane
$(CI_LOG)/eco1-function.result: $(CI_LOG)/signoff-function.result
$(CI_LOG)/g1400-function.result: $(CI_LOG)/eco1-function.result
$(CI_LOG)/slot-function.result: $(CI_LOG)/g1400-function.result
$(CI_LOG)/lp-function.result: $(CI_LOG)/slot-function.result
$(CI_LOG)/lp1400-function.result: $(CI_LOG)/lp-function.result
$(CI_LOG)/occ.result: $(CI_LOG)/lp1400-function.result
$(CI_LOG)/xstate.result: $(CI_LOG)/occ.result
$(CI_LOG)/xstate-fails.result: $(CI_LOG)/xstate.result
$(CI_LOG)/lms-status.result: $(CI_LOG)/xstate-fails.result
$(CI_LOG)/eco1-lms-status.result: $(CI_LOG)/lms-status.result
$(CI_LOG)/lp-lms-status.result: $(CI_LOG)/eco1-lms-status.result
$(CI_LOG)/lms-status-fails.result: $(CI_LOG)/lp-lms-status.result
$(CI_LOG)/lp-edge-check.result: $(CI_LOG)/lms-status-fails.result
$(CI_LOG)/lp-against-release.result: $(CI_LOG)/lp-edge-check.result
$(CI_LOG)/placed-check.result: $(CI_LOG)/lp-against-release.result
$(CI_LOG)/placed-check-fails.result: $(CI_LOG)/placed-check.result
$(CI_LOG)/floorplan-check.result: $(CI_LOG)/placed-check-fails.result
$(CI_LOG)/floorplan-check-fails.result: $(CI_LOG)/floorplan-check.result
$(CI_LOG)/floorplan-check-pin-fails.result: $(CI_LOG)/floorplan-check-fails.result
$(CI_LOG)/equivalence.result: $(CI_LOG)/floorplan-check-pin-fails.result
$(CI_LOG)/equivalence-fails.result: $(CI_LOG)/equivalence.result
$(CI_LOG)/lp1400-utilization.result: $(CI_LOG)/equivalence-fails.result
$(CI_LOG)/lp1400-equivalence.result: $(CI_LOG)/lp1400-utilization.result
$(CI_LOG)/lp1400-equivalence-fails.result: $(CI_LOG)/lp1400-equivalence.result
$(CI_LOG)/lp1400-bands.result: $(CI_LOG)/lp1400-equivalence-fails.result
$(CI_LOG)/lp1400-bands-fails.result: $(CI_LOG)/lp1400-bands.result
$(CI_LOG)/lp1400-floorplan-check.result: $(CI_LOG)/lp1400-bands-fails.result

# The function lane's checks of a placed layout wait for the placement and read it as it stands: they
# name the DEF, or pass make -o with the database, so that they neither hash the stage inputs nor
# rebuild a stage while the placement's lane hashes them.
$(CI_LOG)/placed-check.result: $(CI_LOG)/place-flow.result
$(CI_LOG)/lp1400-utilization.result: $(CI_LOG)/lp1400-place-flow.result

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

configuration_make = $(MAKE) --no-print-directory CONFIGURATION=$(1)

# release 1.1
ci-signoff-function:
	$(call signoff_run,txeq) --only lock,design,bench,coverage,mutants

ci-place-flow:
	$(call configuration_make,txeq) place

ci-early:
	$(call configuration_make,txeq) place
	$(call signoff_run,txeq) --early $(RELEASE_PLACED) --out build/signoff/txeq_early

ci-scan:
	$(call configuration_make,txeq) scan SCAN_LAYOUT=$(RELEASE_PLACED)

ci-scan-fails:
	$(call configuration_make,txeq) scan-fails SCAN_LAYOUT=$(RELEASE_PLACED)

ci-occ:
	$(call configuration_make,txeq) occ

ci-xstate:
	$(call configuration_make,txeq) xstate

ci-xstate-fails:
	$(call configuration_make,txeq) xstate-fails

ci-link-reset:
	$(call configuration_make,txeq) link-reset

ci-link-reset-fails:
	$(call configuration_make,txeq) link-reset-fails

ci-lms-status:
	$(call configuration_make,txeq) lms-status

ci-eco1-lms-status:
	$(call configuration_make,txeq_eco1) lms-status

ci-lp-lms-status:
	$(call configuration_make,txeq_lp) lms-status

ci-lms-status-fails:
	$(call configuration_make,txeq) lms-status-fails

ci-placed-check:
	DEF=$(RELEASE_PLACED) openroad -exit -no_splash scripts/check_placed.tcl

# the check must reject a layout with two macros on top of each other
ci-placed-check-fails:
	sed -E 's/(u_ref_b_ram\.u_macro fakeregfile_128x64 \+ FIXED \( )[0-9]+/\16000/' $(RELEASE_PLACED) > $(CI_LOG)/bad_macro.def
	! DEF=$(CI_LOG)/bad_macro.def openroad -exit -no_splash scripts/check_placed.tcl

ci-floorplan-check:
	$(call configuration_make,txeq) -o $(RELEASE_PLACED:.def=.odb) check

# the floorplan check must reject a layout with one macro of a pair turned away from its channel
ci-floorplan-check-fails:
	sed -E 's/(u_ref_a_ram\.u_macro fakeregfile_128x64 \+ FIXED \( [0-9]+ [0-9]+ \) )FN/\1N/' $(RELEASE_PLACED) > $(CI_LOG)/bad_orientation.def
	grep -q 'u_ref_a_ram.u_macro fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* ) N ;' $(CI_LOG)/bad_orientation.def
	$(call run_check,$(CI_LOG)/bad_orientation.def); test $$? -ne 0

# and a layout with one AHB-Lite pin moved along its own edge, out of the pin plan's order
ci-floorplan-check-pin-fails:
	@mkdir -p $(CI_LOG)
	sed -E '/^ *- haddr\[3\] \+ NET/,/;$$/ s/(FIXED \( )[0-9]+ /\190012 /' $(RELEASE_PLACED) > $(CI_LOG)/moved_pin.def
	grep -A3 -e '- haddr\[3\] + NET' $(CI_LOG)/moved_pin.def | grep -q 'FIXED ( 90012 42 )'
	$(call run_check,$(CI_LOG)/moved_pin.def) > $(CI_LOG)/moved_pin.log; test $$? -ne 0
	grep "FAIL\|haddr\[3\]" $(CI_LOG)/moved_pin.log
	grep -q "FAIL  south edge" $(CI_LOG)/moved_pin.log

ci-equivalence:
	$(call configuration_make,txeq) -o $(RELEASE_PLACED:.def=.odb) equivalence

ci-equivalence-fails:
	$(call configuration_make,txeq) -o $(RELEASE_PLACED:.def=.odb) equivalence-fails

# the configurations on their patched copies
ci-eco1-function:
	$(call configuration_make,txeq_eco1) sources
	$(call signoff_run,txeq_eco1) --only lock,design,bench --out build/signoff/txeq_eco1_function

ci-g1400-function:
	$(call configuration_make,txeq_1400) sources
	$(call signoff_run,txeq_1400) --only lock,design,bench --out build/signoff/txeq_1400_function

ci-slot-function:
	$(call configuration_make,txeq_1400_slot) sources
	$(call signoff_run,txeq_1400_slot) --only lock,design,bench --out build/signoff/txeq_1400_slot_function

ci-lp-function:
	$(call configuration_make,txeq_lp) sources
	$(call signoff_run,txeq_lp) --only lock,design,bench --out build/signoff/txeq_lp_function

ci-lp1400-function:
	$(call configuration_make,txeq_1400_lp) sources
	$(call signoff_run,txeq_1400_lp) --only lock,design,bench --out build/signoff/txeq_1400_lp_function

# release 1.5.1's edges and its gates against release 1.2's RTL. Its layout is not built in CI, so the
# proof takes the netlist of its own stage synthesis, which the flow's synthesis gives as well.
ci-lp-edge-check:
	$(call configuration_make,txeq_lp) edge-check

ci-lp-against-release:
	$(call configuration_make,txeq_lp) against-release AGAINST_NETLIST=from-stages

# release 1.6's flow through global placement in release 1.1's outline, in place of release 1.5.1's,
# which make signoff builds
ci-lp1400-place-flow:
	$(call configuration_make,txeq_1400_lp) place

ci-lp1400-early:
	$(call configuration_make,txeq_1400_lp) place
	$(call signoff_run,txeq_1400_lp) --early $(LP1400_PLACED) --out build/signoff/txeq_1400_lp_early

ci-lp1400-utilization:
	$(call configuration_make,txeq_1400_lp) -o build/txeq_1400_lp/layout/floorplan.odb check-utilization \
	  CHECKS=build/txeq_1400_lp/checks_ci

ci-lp1400-equivalence:
	$(call configuration_make,txeq_1400_lp) -o $(LP1400_PLACED:.def=.odb) equivalence \
	  EQUIVALENCE_DIR=build/txeq_1400_lp/equivalence_place

ci-lp1400-equivalence-fails:
	$(call configuration_make,txeq_1400_lp) -o $(LP1400_PLACED:.def=.odb) equivalence-fails

ci-lp1400-bands:
	$(call configuration_make,txeq_1400_lp) -o $(LP1400_PLACED:.def=.odb) check-bands LAYOUT_DEF=$(LP1400_PLACED) \
	  CHECKS=build/txeq_1400_lp/checks_ci

# release 1.1's placed layout, which must fail the band check
ci-lp1400-bands-fails:
	$(call configuration_make,txeq_1400_lp) check-bands-fails BANDS_FAILS_DEF=$(RELEASE_PLACED) \
	  CHECKS=build/txeq_1400_lp/checks_ci

ci-lp1400-floorplan-check:
	$(call configuration_make,txeq_1400_lp) -o $(LP1400_PLACED:.def=.odb) check
