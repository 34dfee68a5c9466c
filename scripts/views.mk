# HAND-OFF VIEW CHECKS
# Each corner's Liberty model is read in a session of its own, at a small top that the check writes with the core_clk
# period CORE_PERIOD_NS, and held to the skew table. The same sessions check the LEF's pin sides and obstructions.
# Each mode's SDC at each corner must hold plain SDC alone and time the hand-off netlist as the mode SDC in
# MODE_SDC_DIR does (scripts/sdc_check.tcl).
VIEWS_DIR       ?= $(abspath build/views)
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
CORE_PERIOD_NS  ?= 0.892857

# link_skew.tcl writes the table instead of timing whenever SKEW_TABLE is in its environment, so the table's make
# variable has another name, which never reaches link-skew.
LINK_SKEW_TABLE ?= doc/link_skew.rst

.PHONY: check-views link-skew-table

check-views:
	@status=0; \
	for corner in SS FF; do \
		CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_CHECK_DIR) \
			SKEW_TABLE=$(LINK_SKEW_TABLE) CORE_PERIOD_NS=$(CORE_PERIOD_NS) \
			sta -no_init -no_splash -exit scripts/liberty_check.tcl || status=1; \
		for mode in func shift; do \
			CORNER=$$corner MODE=$$mode VIEWS_DIR=$(VIEWS_DIR) MODE_SDC_DIR=$(MODE_SDC_DIR) \
				sta -no_init -no_splash -exit scripts/sdc_check.tcl || status=1; \
		done; \
	done; \
	exit $$status

# SKEW TABLE
# LINK_SKEW_TABLE from the figures that link-skew leaves in SKEW_DIR. RUN_NAME names the run in runs/README.rst
# whose database and parasitics were timed.
SKEW_DIR   ?= $(BUILD)/link_skew
RUN_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)

link-skew-table: link-skew
	SKEW_TABLE=$(LINK_SKEW_TABLE) SKEW_DIR=$(SKEW_DIR) RUN_NAME=$(RUN_NAME) RUN_COMMIT=$(RUN_COMMIT) \
		tclsh scripts/link_skew.tcl
