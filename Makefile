# brm_slice: RTL to GDS on ASAP7 with OpenROAD-flow-scripts, and sign-off

SHELL := /bin/bash
TOP := brm_slice
CONFIG := signoff/$(TOP).toml
BUILD := build

.PHONY: all bench mutants coverage model taps reset-x check early check-floorplan signoff clean

all: place

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants -j 8

coverage:
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

model:
	bash scripts/model.sh

taps:
	bash scripts/bench_taps.sh

reset-x:
	bash scripts/reset_x.sh

include flow/flow.mk
include scripts/own.mk

# LAYOUT CHECKS
early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

check-floorplan: place
	ODB_FILE=$(PLACED_ODB) openroad -no_init -exit scripts/check_floorplan.tcl

check:
	bash scripts/check.sh

# The whole sign-off: the flow to GDS, the hand-off views, signoff and the own checks.
signoff: views
	signoff run $(CONFIG) --out $(BUILD)/signoff/$(TOP) -j 8
	$(MAKE) --no-print-directory own-checks

clean:
	rm -rf $(BUILD)/*
