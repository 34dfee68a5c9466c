# brm_slice: RTL to GDS on ASAP7 with OpenROAD-flow-scripts, and sign-off

SHELL := /bin/bash
TOP := brm_slice
CONFIG := signoff/$(TOP).toml
BUILD := build

.PHONY: all macro-views bench mutants coverage model taps reset-x check early check-floorplan signoff signoff-base \
	signoff-1232 signoff-runs-base signoff-runs-1232 clean

all: place

# SIGN-OFF VIEWS OF THE SRAMS
# Sign-off reads the SRAMs' Liberty without its power groups (scripts/macro_liberty.py). The flow keeps the
# platform's view.
MACRO_LIBS := $(BUILD)/macros/fakeram_256x128.lib $(BUILD)/macros/fakeregfile_128x64.lib
MACRO_LIB_SOURCE = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM

$(BUILD)/macros/%.lib: scripts/macro_liberty.py $(MACRO_LIB_SOURCE)/%.lib
	mkdir -p $(@D)
	python3 scripts/macro_liberty.py $(MACRO_LIB_SOURCE)/$*.lib $@

macro-views: $(MACRO_LIBS)

# FUNCTION
bench: macro-views
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants: macro-views
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants -j 8

coverage: macro-views
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

model:
	bash scripts/model.sh

taps:
	bash scripts/bench_taps.sh

RESET_X_DIR ?= $(BUILD)/reset_x
reset-x:
	bash scripts/reset_x.sh $(RESET_X_DIR)

include flow/flow.mk
include scripts/own.mk
include scripts/views.mk
include scripts/proofs.mk
include eco/eco.mk
include grade1232/grade.mk
include eco/csr.mk

# LAYOUT CHECKS
early: place macro-views
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

check-floorplan: place
	ODB_FILE=$(PLACED_ODB) openroad -no_init -exit scripts/check_floorplan.tcl

check:
	bash scripts/check.sh

# The whole sign-off of the releases offered to the chip, 1.3 and 1.4 (eco/csr.mk): release 1.0's flow and ECO
# stage and the grade's, which their ECOs start from, then both ECOs, views, sign-off runs and own checks. A detailed
# route of either flat flow peaks at about 26 GB, and so does each ECO's route, so no two routes may overlap on the
# 48 GB machine. The own checks run whatever the verdict, each of them even when another fails (make -k), and the
# target fails if any fails. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: signoff-csr

# Releases 1.0 and 1.1 alone, as before the grade: the flow, both ECOs, the views, both sign-off runs and their own
# checks. Neither release is offered to the chip any more, and release 1.1's ECO ran as recorded at commit c0e68a7.
signoff-base: macro-views
	$(MAKE) --no-print-directory views eco-views
	$(MAKE) --no-print-directory signoff-runs-base

# The grade alone. Its [frozen] table needs release 1.0's final database, so release 1.0's flow and ECO run first.
signoff-1232: macro-views
	$(MAKE) --no-print-directory -j2 grt grade-grt
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory -j2 grade-final eco
	$(MAKE) --no-print-directory grade-views
	$(MAKE) --no-print-directory signoff-runs-1232

signoff-runs-base:
	@status=0; \
	signoff run $(CONFIG) --out $(BUILD)/signoff/$(TOP) -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	signoff run $(ROUND_CONFIG) --out $(BUILD)/signoff/$(TOP)_rounding -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks $(ROUND_OWN) || status=1; \
	exit $$status

# The grade's configuration reads its design file, which names the patched RTL at the grade's period.
signoff-runs-1232: $(GRADE_DESIGN)
	@status=0; \
	signoff run $(GRADE_CONFIG) --out $(BUILD)/signoff/$(TOP)_1232 -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k grade-own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
