# OWN CHECKS
# Release 1.0's own checks on the grade's database, parasitics and patched RTL, at the grade's period and with its
# mode SDCs, their outputs apart.
GRADE_FINAL_ODB  ?= $(abspath $(GRADE_ECO_RESULTS))/6_final.odb
GRADE_SDC_DIR    := $(abspath grade1232)
GRADE_PERIOD_NS  := 0.811688
GRADE_SKEW_TABLE := doc/link_skew_1232.rst

GRADE_OWN = CHECK_ODB=$(GRADE_FINAL_ODB) SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_1232 CONFIG=$(GRADE_CONFIG) \
	RTL_DIR=$(ECO_SRC)/rtl SKEW_DIR=$(BUILD)/link_skew_1232 SCAN_SHIFT_DIR=$(BUILD)/scan_shift_1232 \
	RESET_X_DIR=$(BUILD)/reset_x_1232 MODE_SDC_DIR=$(GRADE_SDC_DIR) CORE_PERIOD_NS=$(GRADE_PERIOD_NS)

.PHONY: grade-own-checks grade-views grade-check-views grade-link-skew-table

grade-own-checks: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -k own-checks $(GRADE_OWN)

# HAND-OFF VIEWS
# The model sessions read TREE_SDC_FILE, which grade1232/config.mk sets to the grade's func SDC. The hand-off SDC
# sessions take their mode SDCs from MODE_SDC_DIR, so it is exported to the flow's run.
GRADE_VIEWS_DIR := $(abspath $(BUILD)/views_1232)

grade-views: export MODE_SDC_DIR = $(GRADE_SDC_DIR)
grade-views: grade-eco
	$(call write_views,$(ORFS_GRADE_ECO),$(GRADE_ECO_RESULTS),$(GRADE_VIEWS_DIR))

grade-check-views:
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_CHECK_DIR=$(BUILD)/views_check_1232 \
		LINK_SKEW_TABLE=$(GRADE_SKEW_TABLE) MODE_SDC_DIR=$(GRADE_SDC_DIR) CORE_PERIOD_NS=$(GRADE_PERIOD_NS)

# SKEW TABLE
# The grade's table from its own link-skew figures. RUN_NAME names the run, as for doc/link_skew.rst.
grade-link-skew-table:
	$(MAKE) --no-print-directory link-skew-table $(GRADE_OWN) LINK_SKEW_TABLE=$(GRADE_SKEW_TABLE)

# WORST PATHS
# The path classes (grade1232/paths.tcl) of the grade's final database for each mode, corner and check, with
# sign-off's extracted parasitics of the last whole sign-off run (build/signoff/brm_slice_1232/parasitics/), every
# endpoint below PATHS_SLACK_MAX ps. One report per mode, check and corner in $(BUILD)/grade1232/paths/. The twelve
# sessions run four at a time; each fails the target if it fails.
PATHS_SLACK_MAX ?= 20
GRADE_PATHS_DIR := $(BUILD)/grade1232/paths
GRADE_PATHS_RUNS := $(foreach mode,func shift,$(foreach check,setup hold,$(foreach corner,SS TT FF,$(mode)_$(check)_$(corner))))

.PHONY: grade-paths
grade-paths:
	mkdir -p $(GRADE_PATHS_DIR)
	@printf '%s\n' $(GRADE_PATHS_RUNS) | xargs -P 4 -I{} sh -c '\
		set -- $$(echo {} | tr _ " "); \
		MODE=$$1 CHECK=$$2 CORNER=$$3 ODB_FILE=$(GRADE_FINAL_ODB) SDC_FILE=$(GRADE_SDC_DIR)/$$1.sdc \
		SPEF_FILE=$(abspath $(BUILD))/signoff/$(TOP)_1232/parasitics/$$3.spef SLACK_MAX=$(PATHS_SLACK_MAX) \
		openroad -no_init -no_splash -threads 1 -exit grade1232/paths.tcl > $(GRADE_PATHS_DIR)/{}.txt 2>&1 \
		|| { echo "grade-paths: {} failed, see $(GRADE_PATHS_DIR)/{}.txt"; exit 255; }'
	@grep -h "^paths: worst" $(GRADE_PATHS_DIR)/*.txt > /dev/null
	@for run in $(GRADE_PATHS_RUNS); do printf '%-18s %s\n' $$run "$$(grep '^paths: worst' $(GRADE_PATHS_DIR)/$$run.txt)"; done
