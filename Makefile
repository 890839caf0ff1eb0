# Caracara-CSR build

SIGNOFF_JOBS ?= 8
SIGNOFF_CONFIG = signoff/caracara.toml

.PHONY: all ci bench mutants early signoff lock help

all: place

include model/model.mk
include flow/flow.mk

help:
	@echo "make model        reference model self-checks and bench cases"
	@echo "make bench        signoff lock, design and bench checks"
	@echo "make place        synthesis, floorplan, scan, grid and global placement"
	@echo "make early        signoff --early on the placed database"
	@echo "make ci           what continuous integration runs"

lock:
	signoff lock

# Bench and its checks, each signoff run in its own folder
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

early: $(FLOW_BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/5_place.odb --out build/signoff/early

ci: bench place early check_floorplan
