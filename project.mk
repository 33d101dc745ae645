# model, vectors, sign-off and CI

SIGNOFF_OUT ?= build/signoff
CI_LOG := build/ci

.PHONY: model-check cases cases-check sim function four-state own-checks ci signoff

model-check:
	python3 -m model.selfcheck

cases:
	python3 -m model.gen_cases

# the committed vectors must be what the generator writes
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 -m model.gen_cases build/cases > /dev/null
	diff -r -q -x README.rst tests/cases build/cases

sim:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/sim

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

four-state:
	scripts/four_state_sim.sh tests/cases/geometry.pkt

# project checks on the placed design: chains and Vt mix
own-checks: $(FLOW_BUILD)/4_place.odb
	scripts/chain_balance.tcl $(FLOW_BUILD)/4_place.odb
	scripts/slvt_share.tcl $(FLOW_BUILD)/4_place.odb

# Each step runs even after a failure, so the summary counts them all.
CI_STEPS := model-check cases-check function four-state flow own-checks

ci:
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step THREADS=$(THREADS) > $(CI_LOG)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); echo "PASS $$step"; tail -5 $(CI_LOG)/$$step.log; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step"; tail -40 $(CI_LOG)/$$step.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/chalcocite_vge
