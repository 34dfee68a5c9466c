FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(abspath $(FLOW_DIR)/../build/flow)
FLOW_VARIANT ?= base
# Release 1.0 was routed at 14 threads, and the flow's results depend on the count.
NUM_CORES    ?= 14

FLOW_RESULTS := $(FLOW_WORK)/results/asap7/brm_slice/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/brm_slice/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/brm_slice/$(FLOW_VARIANT)
SYNTH_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
PLACED_ODB    = $(FLOW_RESULTS)/3_place.odb

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so
# the whole list goes on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The flow's Makefile runs serially (-j1 here and in every ORFS call of the project). Under a parallel parent make
# (make signoff runs two flows with -j2) it would inherit the job server, take 2_floorplan.sdc before the floorplan
# step has written 2_1_floorplan.sdc, and stop with no rule for it: a fresh build of make signoff-1232 stopped so.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth cell-count floorplan place cts grt route final eco views

synth:
	$(ORFS) synth

cell-count: synth
	@awk '$$3 ~ /_ASAP7_75t_/ { cells += $$1; area += $$2; if ($$3 ~ /_SL$$/) slvt += $$1 } \
		$$3 ~ /^fake/ { macros += $$1 } /Chip area/ { chip = $$NF } \
		END { printf "cells %d\ncell_area_um2 %.1f\nmacros %d\nmacro_area_um2 %.1f\nslvt_pct %.1f\n", \
			cells, area, macros, chip - area, 100 * slvt / cells }' $(FLOW_REPORTS)/synth_stat.txt

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# GLOBAL PLACEMENT
# CI stops here, and its layout checks read a legalized copy. The global
# placer leaves cells off the rows and inside the macro halos, and its repair
# buffers join the supply nets only after detailed placement (connect.tcl).
GP_ODB       = $(FLOW_RESULTS)/3_3_place_gp.odb
GP_LEGAL_ODB = $(FLOW_RESULTS)/3_3_place_gp_legal.odb

.PHONY: place-gp place-gp-legal

place-gp:
	$(ORFS) 3_3_place_gp

place-gp-legal: place-gp
	printf '%s\n' 'read_db $(GP_ODB)' global_connect detailed_placement 'write_db $(GP_LEGAL_ODB)' | \
		openroad -no_init -no_splash -threads 4 -exit /dev/stdin

cts:
	$(ORFS) cts

route:
	$(ORFS) route

grt:
	$(ORFS) grt

final:
	$(ORFS) finish

# ECO
# Last repairs on the routed database (flow/eco.tcl), in a variant of their own
# that starts from a copy of the final database. Sign-off, the views and the
# own checks read this variant.
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/brm_slice/$(ECO_VARIANT)
ECO_DIRS     = $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/brm_slice/$(ECO_VARIANT) \
	$(FLOW_WORK)/reports/asap7/brm_slice/$(ECO_VARIANT) $(FLOW_WORK)/objects/asap7/brm_slice/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_hold.tcl
	mkdir -p $(ECO_DIRS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/eco_start.spef
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=eco
	$(ORFS_ECO) do-6_report
	$(ORFS_ECO) do-gds

eco: final $(ECO_RESULTS)/6_final.gds

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF come from a session of their own, and each
# mode's SDC at that corner from one more, which reads that SPEF. The recipe
# takes the variant's ORFS command, its results and the views folder, and also
# serves the rounding ECO (eco/eco.mk).
VIEWS_DIR := $(abspath $(FLOW_DIR)/../build/views)

define write_views
	mkdir -p $(3)
	for corner in slow fast; do \
		$(1) run RUN_SCRIPT=$(FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEWS_DIR=$(3) || exit 1; \
		for mode in func shift; do \
			$(1) run RUN_SCRIPT=$(FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_$${mode}_$$corner \
				CORNERS=$$corner VIEWS_DIR=$(3) VIEWS_MODE=$$mode || exit 1; \
		done; \
	done
	cp $(2)/6_final.v $(3)/brm_slice.v
	cp $(2)/6_final.gds $(3)/brm_slice.gds
endef

views: eco
	$(call write_views,$(ORFS_ECO),$(ECO_RESULTS),$(VIEWS_DIR))
