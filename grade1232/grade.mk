# SPEED GRADE 1232
# Release 1.1's function at 811.69 ps as a drop-in implementation of its own (configuration brm_slice_1232): the
# patched RTL of make eco-src, release 1.0's floorplan, and the flow settings of grade1232/config.mk.
GRADE_VARIANT ?= grade1232
# The grade's thread count, pinned: 12 since run grade-r2 (8 in grade-r1, whose detailed route took 1 h 45 min).
GRADE_CORES   ?= 12
GRADE_CONFIG  := signoff/$(TOP)_1232.toml
GRADE_DESIGN  := $(BUILD)/grade1232/design.json
GRADE_RESULTS  = $(FLOW_WORK)/results/asap7/brm_slice/$(GRADE_VARIANT)
GRADE_REPORTS  = $(FLOW_WORK)/reports/asap7/brm_slice/$(GRADE_VARIANT)
ORFS_GRADE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath grade1232/config.mk) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(GRADE_VARIANT) \
	NUM_CORES=$(GRADE_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: grade-design grade-sdc-check grade-synth grade-place-gp grade-place grade-cts grade-grt grade-route grade-final \
	grade-eco grade-place-gp-legal grade-bench grade-early grade-check-floorplan

grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): grade1232/grade.py $(ECO_DESIGN)
	mkdir -p $(@D)
	python3 grade1232/grade.py design $(ECO_DESIGN) $@

# The committed mode SDCs must equal what grade.py writes from release 1.0's.
grade-sdc-check:
	mkdir -p $(BUILD)/grade1232
	@for mode in func shift; do \
		python3 grade1232/grade.py sdc $$mode constraints/$$mode.sdc $(BUILD)/grade1232/$$mode.sdc || exit 1; \
		cmp grade1232/$$mode.sdc $(BUILD)/grade1232/$$mode.sdc || { echo "grade1232/$$mode.sdc is stale"; exit 1; }; \
	done

# FLOW
grade-synth: $(ECO_DESIGN)
	$(ORFS_GRADE) synth

grade-place-gp: $(ECO_DESIGN)
	$(ORFS_GRADE) 3_3_place_gp

grade-place: $(ECO_DESIGN)
	$(ORFS_GRADE) place

grade-cts: $(ECO_DESIGN)
	$(ORFS_GRADE) cts

grade-route: $(ECO_DESIGN)
	$(ORFS_GRADE) route

grade-final: $(ECO_DESIGN)
	$(ORFS_GRADE) finish

grade-grt: $(ECO_DESIGN)
	$(ORFS_GRADE) grt

# ECO
# Setup repair by threshold swaps on the routed database (eco.tcl), in a variant of its own that starts from a copy
# of the final database, as release 1.0's ECO does. Sign-off, the views and the own checks read this variant. The
# margin covers the difference between the flow's extraction and sign-off's.
GRADE_ECO_VARIANT  := $(GRADE_VARIANT)_eco
GRADE_ECO_RESULTS   = $(FLOW_WORK)/results/asap7/brm_slice/$(GRADE_ECO_VARIANT)
GRADE_ECO_DIRS      = $(GRADE_ECO_RESULTS) $(FLOW_WORK)/logs/asap7/brm_slice/$(GRADE_ECO_VARIANT) \
	$(FLOW_WORK)/reports/asap7/brm_slice/$(GRADE_ECO_VARIANT) $(FLOW_WORK)/objects/asap7/brm_slice/$(GRADE_ECO_VARIANT)
GRADE_ECO_MARGIN   ?= 10
ORFS_GRADE_ECO = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath grade1232/config.mk) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(GRADE_ECO_VARIANT) \
	NUM_CORES=$(GRADE_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

$(GRADE_ECO_RESULTS)/6_final.gds: $(GRADE_RESULTS)/6_final.odb grade1232/eco.tcl
	mkdir -p $(GRADE_ECO_DIRS)
	cp $(GRADE_RESULTS)/6_final.odb $(GRADE_ECO_RESULTS)/eco_start.odb
	cp $(GRADE_RESULTS)/6_final.sdc $(GRADE_ECO_RESULTS)/eco_start.sdc
	cp $(GRADE_RESULTS)/6_final.spef $(GRADE_ECO_RESULTS)/eco_start.spef
	cp $(GRADE_RESULTS)/1_2_yosys.v $(GRADE_ECO_RESULTS)/1_2_yosys.v
	$(ORFS_GRADE_ECO) run RUN_SCRIPT=$(abspath grade1232/eco.tcl) RUN_LOG_NAME_STEM=eco CORNERS=slow \
		ECO_SETUP_MARGIN=$(GRADE_ECO_MARGIN)
	$(ORFS_GRADE_ECO) do-6_report
	$(ORFS_GRADE_ECO) do-gds

grade-eco: $(ECO_DESIGN)
	$(ORFS_GRADE) finish
	$(MAKE) --no-print-directory $(GRADE_ECO_RESULTS)/6_final.gds

# GLOBAL PLACEMENT FOR CI
# As for release 1.0 (flow/flow.mk), the layout checks read a legalized copy of the global placement.
GRADE_GP_LEGAL_ODB = $(GRADE_RESULTS)/3_3_place_gp_legal.odb
GRADE_PLACED_ODB  ?= $(GRADE_RESULTS)/3_place.odb

grade-place-gp-legal: grade-place-gp
	printf '%s\n' 'read_db $(GRADE_RESULTS)/3_3_place_gp.odb' global_connect detailed_placement \
		'write_db $(GRADE_GP_LEGAL_ODB)' | openroad -no_init -no_splash -threads 4 -exit /dev/stdin

# CHECKS
grade-bench: $(GRADE_DESIGN) macro-views
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/grade_bench -j 8

grade-early: $(GRADE_DESIGN) macro-views
	signoff run $(GRADE_CONFIG) --early $(GRADE_PLACED_ODB) --out $(BUILD)/signoff/grade_early

# The floorplan and scan check of release 1.0, and the spare cells.
grade-check-floorplan:
	@status=0; \
	ODB_FILE=$(GRADE_PLACED_ODB) openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	ODB_FILE=$(GRADE_PLACED_ODB) openroad -no_init -exit grade1232/check_spares.tcl || status=1; \
	exit $$status
include grade1232/own.mk
