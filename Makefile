# Caracara-CSR build

SIGNOFF_JOBS ?= 8
SIGNOFF_CONFIG = signoff/caracara.toml

.PHONY: all ci bench coverage mutants early signoff signoff-run reports-views views tree-power bond-diagram lock help

all: place

include model/model.mk
include flow/flow.mk
include scripts/checks.mk

help:
	@echo "make model        reference model self-checks and bench cases"
	@echo "make bench        signoff lock, design and bench checks"
	@echo "make chains       synthesis to global placement, then scan stitching and legalisation, for CI"
	@echo "make place        synthesis to placement, with the placement repair"
	@echo "make early        signoff --early on the placed database (EARLY_ODB names another)"
	@echo "make coverage     signoff coverage of the RTL by the bench"
	@echo "make ci           what continuous integration runs"
	@echo "make signoff      every stage to GDS, the signoff run, own checks, reports and views"
	@echo "make views        hand-off views from the final database"
	@echo "make tree-power   clock tree power of a stage with a sign-off run's activity"
	@echo "make bond-diagram bond diagram in the QFN-64 package, fails on a flagged wire"

lock:
	signoff lock

# Bench and its checks, each signoff run in its own folder
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

EARLY_ODB ?= $(FLOW_BUILD)/5_place.odb
early: $(EARLY_ODB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(EARLY_ODB) --out build/signoff/early

# Continuous integration
# The flow runs through global placement, then stitches the chains and
# legalises the cells without the placement repair (5_2_chains.odb), beside
# the four signoff runs that need only the sources. The early check and the
# floorplan check read that database. Placement repair and the later stages
# run only in the whole sign-off. The counts are pinned to fit a 15-core
# runner: 1 job each for bench and coverage, 10 for mutants, the longest
# part, and 3 threads for the flow, then 3 jobs for the early check.
CI_LOGS = $(CARACARA_ROOT)/build/ci
CI_ODB = $(FLOW_BUILD)/5_2_chains.odb
CI_PARTS = bench coverage mutants chains early check_floorplan
CI_ARGS_bench = SIGNOFF_JOBS=1
CI_ARGS_coverage = SIGNOFF_JOBS=1
CI_ARGS_mutants = SIGNOFF_JOBS=10
CI_ARGS_chains = NUM_CORES=3
CI_ARGS_early = SIGNOFF_JOBS=3 EARLY_ODB=$(CI_ODB)
CI_ARGS_check_floorplan = NUM_CORES=1 CHECK_ODB=$(CI_ODB)

.PHONY: $(addprefix ci-,$(CI_PARTS))

# Run every part that can run, then list each part's result
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) $(addprefix ci-,$(CI_PARTS)) || status=1; \
	echo "CI: results, logs in $(CI_LOGS)"; \
	for part in $(CI_PARTS); do \
	  result=$$(cat $(CI_LOGS)/$$part.result 2>/dev/null || echo "not run"); \
	  [ "$$result" = passed ] || status=1; \
	  printf '  %-16s %s\n' $$part "$$result"; \
	done; \
	echo "CI: $$(( $$(date +%s) - start )) s in all"; \
	if [ $$status = 0 ]; then echo "CI PASS"; else echo "CI FAIL"; fi; \
	exit $$status

ci-early ci-check_floorplan: ci-chains

# One part in its own make, with its output kept in its log
# A failed part prints the end of its log, marked with its name.
$(addprefix ci-,$(CI_PARTS)): ci-%:
	@echo "CI: $* started"
	@rm -f $(CI_LOGS)/$*.result
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 $* $(CI_ARGS_$*) > $(CI_LOGS)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status = 0 ]; then \
	  echo passed > $(CI_LOGS)/$*.result; \
	  echo "CI: $* passed in $$seconds s"; \
	else \
	  echo "failed, exit $$status" > $(CI_LOGS)/$*.result; \
	  echo "CI: $* failed in $$seconds s, end of $(CI_LOGS)/$*.log:"; \
	  tail -n 40 $(CI_LOGS)/$*.log | sed 's/^/$*| /'; \
	fi; \
	exit $$status

# Whole sign-off
# The flow's reports and the views need only the final database, so they run
# beside the sign-off run on 4 threads. The own checks read the sign-off
# run's parasitics and IR results, so they come after it. Every part runs
# even after an earlier one fails, and the target fails if any part failed.
signoff: gds
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-run reports-views || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

reports-views:
	@status=0; \
	$(MAKE) report NUM_CORES=4 || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/caracara

# Hand-off views
# Each corner's timing model comes from a session that reads that corner
# alone, and the shift and bist constraints from one more session each.
VIEWS_DIR ?= $(CARACARA_ROOT)/build/views
VIEWS_THREADS ?= 4
VIEWS_ENV = $(STAGE_ENV) TYP_LIB_FILES="$(TYP_LIB_FILES)" VIEWS_DIR=$(VIEWS_DIR) \
  FINAL_ODB=$(FLOW_BUILD)/6_final.odb VIEWS_THREADS=$(VIEWS_THREADS)
VIEWS_OPENROAD = $(VIEWS_ENV) openroad -no_init -threads $(VIEWS_THREADS) -exit
views: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final_slow.spef
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/6_final.gds $(VIEWS_DIR)/caracara.gds
	cp $(FLOW_BUILD)/6_final.spef $(VIEWS_DIR)/caracara_typ.spef
	cp $(FLOW_BUILD)/6_final_slow.spef $(VIEWS_DIR)/caracara_slow.spef
	cp $(FLOW_BUILD)/6_final_fast.spef $(VIEWS_DIR)/caracara_fast.spef
	for corner in typ slow fast; do \
	  echo "Running views $$corner"; \
	  VIEWS_CORNER=$$corner VIEWS_MODE=func $(VIEWS_OPENROAD) -log $(FLOW_BUILD)/7_views_$$corner.log \
	    $(CARACARA_ROOT)/flow/views.tcl || exit 1; \
	done
	for mode in shift bist; do \
	  echo "Running views $$mode"; \
	  VIEWS_CORNER=typ VIEWS_MODE=$$mode $(VIEWS_OPENROAD) -log $(FLOW_BUILD)/7_views_$$mode.log \
	    $(CARACARA_ROOT)/flow/views.tcl || exit 1; \
	done
	$(VIEWS_ENV) $(KLAYOUT_PYTHON) $(CARACARA_ROOT)/scripts/read_views.py --views $(VIEWS_DIR) \
	  --read-script $(CARACARA_ROOT)/scripts/read_views.tcl

# Clock tree power of a stage, outside the sign-off
# The estimate takes the activity of an earlier sign-off run (SIGNOFF_RUN).
TREE_STAGE ?= 6_2_cts.odb
SIGNOFF_RUN ?= $(CARACARA_ROOT)/build/signoff/caracara
tree-power:
	$(VIEWS_ENV) SIGNOFF_RUN=$(SIGNOFF_RUN) TREE_STAGE=$(TREE_STAGE) \
	  openroad -no_init -threads 2 -exit $(CARACARA_ROOT)/scripts/tree_power.tcl

# Bond diagram of the final database, outside the sign-off
# Keep the database out of the prerequisites to avoid starting the flow from here
BOND_ODB ?= $(FLOW_BUILD)/6_final.odb
BOND_RUN ?=
bond-diagram:
	NUM_CORES=2 $(CHECKS_PYTHON) $(CARACARA_ROOT)/scripts/bond_diagram.py --odb $(BOND_ODB) \
	  --out $(CARACARA_ROOT)/build/bond_diagram $(if $(BOND_RUN),--run $(BOND_RUN))
