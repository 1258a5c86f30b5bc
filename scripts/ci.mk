include Makefile

CI_LOG := build/ci
CI_STEPS := signoff-function eco1-function place-flow placed-check placed-check-fails floorplan-check floorplan-check-fails floorplan-check-pin-fails early equivalence equivalence-fails \
            occ xstate xstate-fails scan scan-fails

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# each step leaves a PASS or FAIL line; a failing step whose name stands as a key in signoff/pending
# is a listed miss, printed with its reason and not counted as a failure
ci:
	@rm -rf $(CI_LOG)
	@mkdir -p $(CI_LOG)
	@for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory -f scripts/ci.mk ci-$$step > $(CI_LOG)/$$step.log 2>&1; then \
	        echo "PASS $$step"; echo pass >> $(CI_LOG)/results; \
	    elif grep -q "^$$step[[:space:]]" signoff/pending 2>/dev/null; then \
	        echo "MISS $$step, listed in signoff/pending: $$(grep "^$$step[[:space:]]" signoff/pending | sed 's/^[^[:space:]]*[[:space:]]*//')"; \
	        tail -5 $(CI_LOG)/$$step.log | sed 's/^/    /'; \
	        echo miss >> $(CI_LOG)/results; \
	    else \
	        echo "FAIL $$step (last lines of $(CI_LOG)/$$step.log)"; tail -15 $(CI_LOG)/$$step.log | sed 's/^/    /'; \
	        echo fail >> $(CI_LOG)/results; \
	    fi; \
	done
	@passed=$$(grep -c pass $(CI_LOG)/results); failed=$$(grep -c fail $(CI_LOG)/results); \
	 missed=$$(grep -c miss $(CI_LOG)/results); \
	 echo "listed misses: $$missed"; \
	 echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-signoff-function:
	signoff run signoff/txeq.toml --only lock,design,bench,coverage,mutants

# the ECO's configuration on the patched copy of the RTL, model and bench
ci-eco1-function:
	$(MAKE) --no-print-directory eco1-sources
	signoff run signoff/txeq_eco1.toml --only lock,design,bench --out build/signoff/txeq_eco1_function

ci-place-flow: place

ci-placed-check: place
	DEF=$(BUILD)/place.def openroad -exit -no_splash scripts/check_placed.tcl

# the check must reject a layout with two macros on top of each other
ci-placed-check-fails: place
	sed -E 's/(u_ref_b_ram\.u_macro fakeregfile_128x64 \+ FIXED \( )[0-9]+/\16000/' $(BUILD)/place.def > $(CI_LOG)/bad_macro.def
	! DEF=$(CI_LOG)/bad_macro.def openroad -exit -no_splash scripts/check_placed.tcl

ci-floorplan-check: check

# the floorplan check must reject a layout with one macro of a pair turned away from its channel
ci-floorplan-check-fails: place
	sed -E 's/(u_ref_a_ram\.u_macro fakeregfile_128x64 \+ FIXED \( [0-9]+ [0-9]+ \) )FN/\1N/' $(BUILD)/place.def > $(CI_LOG)/bad_orientation.def
	grep -q 'u_ref_a_ram.u_macro fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* ) N ;' $(CI_LOG)/bad_orientation.def
	$(call run_check,$(CI_LOG)/bad_orientation.def); test $$? -ne 0

# and a layout with one AHB-Lite pin moved along its own edge, out of the pin plan's order
ci-floorplan-check-pin-fails: place
	@mkdir -p $(CI_LOG)
	sed -E '/^ *- haddr\[3\] \+ NET/,/;$$/ s/(FIXED \( )[0-9]+ /\190012 /' $(BUILD)/place.def > $(CI_LOG)/moved_pin.def
	grep -A3 -e '- haddr\[3\] + NET' $(CI_LOG)/moved_pin.def | grep -q 'FIXED ( 90012 42 )'
	$(call run_check,$(CI_LOG)/moved_pin.def) > $(CI_LOG)/moved_pin.log; test $$? -ne 0
	grep "FAIL\|haddr\[3\]" $(CI_LOG)/moved_pin.log
	grep -q "FAIL  south edge" $(CI_LOG)/moved_pin.log

ci-early: place
	signoff run signoff/txeq.toml --early $(BUILD)/place.def

ci-equivalence: equivalence

ci-equivalence-fails: equivalence-fails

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
