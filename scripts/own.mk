# OWN CHECKS
# The timing scripts read the parasitics that sign-off extracted, so they run after it.
FINAL_ODB     = $(ECO_RESULTS)/6_final.odb
CHECK_ODB    ?= $(FINAL_ODB)
SIGNOFF_OUT  ?= $(BUILD)/signoff/$(TOP)
SCAN_SHIFT_DIR ?= $(BUILD)/scan_shift
MODE_SDC_DIR  ?= constraints
OPENROAD_RUN  = openroad -no_init -no_splash -threads 4 -exit

.PHONY: own-checks link-skew clock-tree utilization scan-shift ir-report

own-checks: utilization clock-tree link-skew scan-shift reset-x ir-report

# Each corner is timed in a session of its own.
link-skew:
	@status=0; \
	for corner in SS FF; do \
		CORNER=$$corner ODB_FILE=$(CHECK_ODB) SPEF_FILE=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
			MODE_SDC_DIR=$(MODE_SDC_DIR) $(OPENROAD_RUN) scripts/link_skew.tcl || status=1; \
	done; \
	exit $$status

clock-tree:
	@status=0; \
	for corner in SS FF TT; do \
		CORNER=$$corner ODB_FILE=$(CHECK_ODB) SPEF_FILE=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
			MODE_SDC_DIR=$(MODE_SDC_DIR) $(OPENROAD_RUN) scripts/clock_tree.tcl || status=1; \
	done; \
	exit $$status

utilization:
	ODB_FILE=$(CHECK_ODB) $(OPENROAD_RUN) scripts/utilization.tcl

scan-shift:
	ODB_FILE=$(CHECK_ODB) bash scripts/scan_shift.sh $(SCAN_SHIFT_DIR)

# The drop per rail that sign-off found, with the feed points that it used.
ir-report:
	python3 scripts/ir_report.py $(SIGNOFF_OUT) $(CONFIG)
