# model, vectors, sign-off and CI

SIGNOFF_OUT ?= build/signoff
ECO_SIGNOFF_CONFIG ?= signoff/chalcocite_vge_eco.toml
CI_LOG := build/ci

.PHONY: model-selfcheck cases cases-check sort-stable sim function four-state own-checks scan-def faults bist-worst final-checks \
	scan-def-eco final-checks-eco bad-inputs bad-inputs-eco ci signoff

model-selfcheck:
	python3 -m model.selfcheck

cases:
	python3 -m model.gen_cases
	python3 -m model.sort_cases

# the committed vectors must be what the generator writes
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 -m model.gen_cases build/cases > /dev/null
	diff -r -q -x README.rst -x bad_inputs -x sort_stable tests/cases build/cases

# stable order inside a tile (review case R1), at the sorter
sort-stable:
	scripts/sorter_stable.sh

sim:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/sim

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# BIST time behind a packet held by the full segment FIFO (review case S6)
bist-worst:
	scripts/bist_worst.sh

# each review case planted back into a copy of the project must be caught
faults:
	signoff run $(SIGNOFF_CONFIG) --only faults --out $(SIGNOFF_OUT)/faults

four-state:
	scripts/four_state_sim.sh tests/cases/geometry.pkt

# project checks on the placed design: chains and Vt mix
own-checks: $(FLOW_BUILD)/4_place.odb
	scripts/chain_balance.tcl $(FLOW_BUILD)/4_place.odb
	scripts/slvt_share.tcl $(FLOW_BUILD)/4_place.odb

# every project check on the final database, with the parasitics folder of
# its sign-off run
FINAL_DB ?= $(FINAL_BUILD)/6_final.odb
SPEF ?= $(SIGNOFF_OUT)/chalcocite_vge/parasitics
CHECKS_OUT ?= build/checks/final
FLOORPLAN_DB ?= $(FLOW_BUILD)/2_floorplan.odb
SCAN_DEF ?= build/scan_def/chalcocite_vge.scandef

# the same on the clock ECO's database, with its own sign-off's parasitics
ECO_FINAL_DB ?= $(CLOCK_ECO_FINAL)
ECO_SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/chalcocite_vge_eco/parasitics
ECO_CHECKS_OUT ?= build/checks/final_eco
ECO_SCAN_DEF ?= build/scan_def/chalcocite_vge_eco.scandef

# scan_def_write,DATABASE,DESCRIPTION and final_checks,DATABASE,PARASITICS,FOLDER,DESCRIPTION
scan_def_write = mkdir -p $(dir $(2)) && scripts/scan_def.tcl $(1) $(2)
final_checks = FLOORPLAN_DB=$(FLOORPLAN_DB) SCAN_DEF=$(4) scripts/final_checks.sh $(1) $(2) $(3)
SCAN_DEF_WRITE = $(call scan_def_write,$(FINAL_DB),$(SCAN_DEF))
FINAL_CHECKS = $(call final_checks,$(FINAL_DB),$(SPEF),$(CHECKS_OUT),$(SCAN_DEF))
ECO_SCAN_DEF_WRITE = $(call scan_def_write,$(ECO_FINAL_DB),$(ECO_SCAN_DEF))
ECO_FINAL_CHECKS = $(call final_checks,$(ECO_FINAL_DB),$(ECO_SIGNOFF_SPEF),$(ECO_CHECKS_OUT),$(ECO_SCAN_DEF))

# scan description of the final database, which the shift simulation reads
scan-def:
	$(SCAN_DEF_WRITE)

final-checks: scan-def
	$(FINAL_CHECKS)

scan-def-eco:
	$(ECO_SCAN_DEF_WRITE)

final-checks-eco: scan-def-eco
	$(ECO_FINAL_CHECKS)

# Every project check must fail on a bad input derived from a good database,
# and pass on that database.
PLACED_DB ?= $(FLOW_BUILD)/4_place.odb
CLOCKED_DB ?= $(FLOW_BUILD)/5_1_cts.odb

bad-inputs:
	scripts/bad_inputs.sh $(PLACED_DB) $(CLOCKED_DB) $(FLOORPLAN_DB)

# The clock ECO changes only clock cells, so its placed input stays release
# 1.1's, and its routed database is judged on its sign-off's parasitics.
bad-inputs-eco:
	BAD_INPUTS_OUT=build/checks/bad_inputs_eco scripts/bad_inputs.sh $(PLACED_DB) $(ECO_FINAL_DB) $(FLOORPLAN_DB) \
		$(ECO_SIGNOFF_SPEF)

# Two lanes run side by side, the flow through placement with its checks at
# THREADS and the model and RTL checks at CHECK_THREADS, so that CI takes about
# as long as the flow alone. The checks after placement run four at a time.
# Every step runs even after a failure, so the summary counts them all; a step
# that leaves no result counts as failed.
CHECK_THREADS ?= 3
CI_FLOW_LANE := flow,own-checks
CI_CHECK_LANE := model-selfcheck,cases-check,sort-stable,function,four-state
comma := ,
CI_STEPS := $(subst $(comma), ,$(CI_FLOW_LANE) $(CI_CHECK_LANE))

ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@for lane in $(CI_FLOW_LANE):$(THREADS):4 $(CI_CHECK_LANE):$(CHECK_THREADS):1; do \
		IFS=: read -r steps threads jobs <<< "$$lane"; \
		( for step in $${steps//,/ }; do \
			start=$$(date +%s); \
			if $(MAKE) --no-print-directory -j $$jobs $$step THREADS=$$threads > $(CI_LOG)/$$step.log 2>&1; then \
				result=PASS; else result=FAIL; fi; \
			echo "$$result $$step $$(( $$(date +%s) - start )) s" > $(CI_LOG)/$$step.result; \
		done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if [ -f $(CI_LOG)/$$step.result ] && grep -q '^PASS ' $(CI_LOG)/$$step.result; then \
			passed=$$((passed + 1)); cat $(CI_LOG)/$$step.result; tail -5 $(CI_LOG)/$$step.log; \
		else \
			failed=$$((failed + 1)); cat $(CI_LOG)/$$step.result 2>/dev/null || echo "FAIL $$step, no result"; \
			tail -40 $(CI_LOG)/$$step.log 2>/dev/null || true; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release 1.1 and its clock ECO are signed off one after the other, each with
# its own configuration, out folder and project checks. Each --record renews
# only its own configuration's rows of runs/signoff.csv, and the two runs
# must not write that file at once.
# The project checks run even when sign-off fails, so every verdict is kept.
# They are called directly, not through a second make, so that make -n leaves
# them alone.
# The stage keys hold THREADS, so sign-off's own job count is kept apart from it.
SIGNOFF_THREADS ?= 12

signoff: final handoff clock-eco handoff-eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/chalcocite_vge || status=1; \
	{ $(SCAN_DEF_WRITE) && $(FINAL_CHECKS); } || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/chalcocite_vge_eco || status=1; \
	{ $(ECO_SCAN_DEF_WRITE) && $(ECO_FINAL_CHECKS); } || status=1; \
	exit $$status
