# CONTROL BLOCK MEND
# Releases 1.3 and 1.4 are releases 1.1 and 1.2 with eco/csr_mend.patch, applied to a copy after the rounding patch.
# Each is a functional ECO of the same scripts as release 1.1's: release 1.3 on release 1.0's final database (both
# patches), release 1.4 on the grade's final database (the mend alone).
CSR_PATCH  := eco/csr_mend.patch
CSR_SRC    := $(BUILD)/csr/src
CSR_DESIGN := $(BUILD)/csr/design.json

.PHONY: csr-src csr-bench grade-csr-bench csr-saturation csr-synth csr-patch csr-eco csr-views csr-own-checks csr-check-views \
	grade-csr-synth grade-csr-patch grade-csr-eco grade-csr-views grade-csr-own-checks grade-csr-check-views \
	signoff-csr signoff-runs-csr

csr-src: $(CSR_DESIGN)

$(CSR_DESIGN): $(CSR_PATCH) $(ECO_PATCH) design.json $(wildcard rtl/*.sv tb/*.sv model/*.sv)
	rm -rf $(CSR_SRC)
	mkdir -p $(CSR_SRC)
	cp -r rtl tb model design.json $(CSR_SRC)/
	patch -s -p1 -d $(CSR_SRC) <$(ECO_PATCH)
	patch -s -p1 -d $(CSR_SRC) <$(CSR_PATCH)
	sed -e 's#"\(rtl\|tb\|model\)/#"$(CSR_SRC)/\1/#' $(CSR_SRC)/design.json >$@

# The copy is made afresh whenever a patch changes, so synthesis follows the RTL's content, not its date.
CSR_RTL_SUM := $(BUILD)/csr/rtl.sha256

$(CSR_RTL_SUM): $(CSR_DESIGN)
	sum=$(abspath $@).$$$$; (cd $(CSR_SRC) && sha256sum rtl/*.sv) >$$sum && { cmp -s $$sum $@ && rm $$sum || mv $$sum $@; }

# BENCH
# The interrupt test after the flag counters saturate takes over 65,535 shots, far beyond the bench's time, so it
# runs on the RTL alone from its own plusarg. BENCH_SRC names another copy, to see it fail.
CSR_CONFIG   := signoff/$(TOP)_csr.toml
BENCH_SRC    ?= $(CSR_SRC)
SATURATION_DIR ?= $(BUILD)/csr/saturation

csr-bench: $(CSR_DESIGN) macro-views
	signoff run $(CSR_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/csr_bench -j 8

csr-saturation: $(CSR_DESIGN)
	bash scripts/bench_run.sh $(BENCH_SRC) $(SATURATION_DIR) +test=irq_saturation

# ECO TEMPLATE
# $(1) variant, $(2) its ORFS command, $(3) RTL designs of the start and its netlist's results folder, $(4) start
# database's results folder, $(5) settings of the timing step. The changed registers come from the start's canonicalized RTL, the patch from the
# start's synthesized netlist, and the ECO from a copy of the start's final database.
define functional_eco
$(FLOW_WORK)/results/asap7/brm_slice/$(1)/1_2_yosys.v: $(CSR_RTL_SUM)
	$(2) synth VERILOG_FILES="$$$$(echo $(abspath $(CSR_SRC))/rtl/*.sv)"

$(FLOW_WORK)/results/asap7/brm_slice/$(1)/patch/registers.txt: $(3)/1_2_yosys.v \
		$(FLOW_WORK)/results/asap7/brm_slice/$(1)/1_2_yosys.v
	mkdir -p $$(@D)
	python3 eco/cones.py registers $(3)/1_1_yosys_canonicalize.rtlil \
		$(FLOW_WORK)/results/asap7/brm_slice/$(1)/1_1_yosys_canonicalize.rtlil $$@

$(FLOW_WORK)/results/asap7/brm_slice/$(1)/eco_patch.tcl: eco/cones.py \
		$(FLOW_WORK)/results/asap7/brm_slice/$(1)/patch/registers.txt
	python3 eco/cones.py patch $(FLOW_WORK)/results/asap7/brm_slice/$(1)/patch/registers.txt $(3)/1_2_yosys.v \
		$(FLOW_WORK)/results/asap7/brm_slice/$(1)/1_2_yosys.v $(FLOW_WORK)/results/asap7/brm_slice/$(1)/patch/eco_patch.tcl \
		$(PATCH_LIBERTY) >$(FLOW_WORK)/results/asap7/brm_slice/$(1)/patch/cones.txt \
		|| { cat $(FLOW_WORK)/results/asap7/brm_slice/$(1)/patch/cones.txt; exit 1; }
	grep -v "^cones: changed" $(FLOW_WORK)/results/asap7/brm_slice/$(1)/patch/cones.txt
	cp $(FLOW_WORK)/results/asap7/brm_slice/$(1)/patch/eco_patch.tcl $$@

$(FLOW_WORK)/results/asap7/brm_slice/$(1)/6_1_route.odb: $(4)/6_final.odb \
		$(FLOW_WORK)/results/asap7/brm_slice/$(1)/eco_patch.tcl eco/rounding.tcl
	# A route that stops on a pin without an access point (DRT-1231) is tried again with that pin's net routed anew.
	mkdir -p $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/brm_slice/$(1))
	cp $(4)/6_final.odb $(FLOW_WORK)/results/asap7/brm_slice/$(1)/eco_start.odb
	cp $(4)/6_1_fill.sdc $(FLOW_WORK)/results/asap7/brm_slice/$(1)/eco_start.sdc
	cp $(4)/6_final.spef $(FLOW_WORK)/results/asap7/brm_slice/$(1)/eco_start.spef
	rm -f $(FLOW_WORK)/results/asap7/brm_slice/$(1)/eco_access_pins.txt
	for attempt in 1 2 3; do \
		$(2) run RUN_SCRIPT=$(abspath eco/rounding.tcl) RUN_LOG_NAME_STEM=eco_round && exit 0; \
		grep -o "DRT-1231\] Pin [^ ]* does not have access point" $(FLOW_WORK)/logs/asap7/brm_slice/$(1)/eco_round.log \
			>$(FLOW_WORK)/results/asap7/brm_slice/$(1)/eco_access.txt || exit 1; \
		cut -d' ' -f3 $(FLOW_WORK)/results/asap7/brm_slice/$(1)/eco_access.txt \
			>>$(FLOW_WORK)/results/asap7/brm_slice/$(1)/eco_access_pins.txt; \
	done; \
	exit 1

$(FLOW_WORK)/results/asap7/brm_slice/$(1)/eco_route.spef: $(FLOW_WORK)/results/asap7/brm_slice/$(1)/6_1_route.odb \
		eco/extract.tcl
	$(2) run RUN_SCRIPT=$(abspath eco/extract.tcl) RUN_LOG_NAME_STEM=eco_extract

$(FLOW_WORK)/results/asap7/brm_slice/$(1)/6_1_fill.odb: $(FLOW_WORK)/results/asap7/brm_slice/$(1)/eco_route.spef \
		eco/timing.tcl $(FLOW_DIR)/eco_hold.tcl
	$(2) run RUN_SCRIPT=$(abspath eco/timing.tcl) RUN_LOG_NAME_STEM=eco_timing $(5)

$(FLOW_WORK)/results/asap7/brm_slice/$(1)/6_final.gds: $(FLOW_WORK)/results/asap7/brm_slice/$(1)/6_1_fill.odb
	$(2) do-6_report
	$(2) do-gds
endef

# RELEASE 1.3
# Release 1.0's flow at its thread count, variant csr.
CSR_RESULTS := $(FLOW_WORK)/results/asap7/brm_slice/csr
ORFS_CSR = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=csr \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

$(eval $(call functional_eco,csr,$(ORFS_CSR),$(FLOW_RESULTS),$(ECO_RESULTS)))

csr-synth: $(CSR_RESULTS)/1_2_yosys.v
csr-patch: $(CSR_RESULTS)/eco_patch.tcl
csr-eco: $(CSR_RESULTS)/6_final.gds

CSR_VIEWS_DIR := $(abspath $(BUILD)/views_csr)

csr-views: csr-eco
	$(call write_views,$(ORFS_CSR),$(CSR_RESULTS),$(CSR_VIEWS_DIR))

CSR_OWN = CHECK_ODB=$(abspath $(CSR_RESULTS))/6_final.odb SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_csr \
	CONFIG=$(CSR_CONFIG) RTL_DIR=$(CSR_SRC)/rtl SKEW_DIR=$(BUILD)/link_skew_csr \
	SCAN_SHIFT_DIR=$(BUILD)/scan_shift_csr RESET_X_DIR=$(BUILD)/reset_x_csr

csr-own-checks: $(CSR_DESIGN)
	$(MAKE) --no-print-directory -k own-checks $(CSR_OWN)

csr-check-views:
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(CSR_VIEWS_DIR) VIEWS_CHECK_DIR=$(BUILD)/views_check_csr

# RELEASE 1.4
# The grade's flow at its thread count, variant grade1232_csr, on the grade's final database.
GRADE_CSR_CONFIG  := signoff/$(TOP)_1232_csr.toml
GRADE_CSR_DESIGN  := $(BUILD)/grade1232_csr/design.json
GRADE_CSR_RESULTS := $(FLOW_WORK)/results/asap7/brm_slice/grade1232_csr
ORFS_GRADE_CSR = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath grade1232/config.mk) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=grade1232_csr \
	NUM_CORES=$(GRADE_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The grade's timing step loads the slow corner alone, as its own ECO does: with both corners in one session the
# forwarded clocks' latency mixes them, and every blk_d* pin reads 170 ps short of setup and of hold.
$(eval $(call functional_eco,grade1232_csr,$(ORFS_GRADE_CSR),$(GRADE_RESULTS),$(GRADE_ECO_RESULTS),CORNERS=slow))

$(GRADE_CSR_DESIGN): grade1232/grade.py $(CSR_DESIGN)
	mkdir -p $(@D)
	python3 grade1232/grade.py design $(CSR_DESIGN) $@

grade-csr-bench: $(GRADE_CSR_DESIGN) macro-views
	signoff run $(GRADE_CSR_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/grade_csr_bench -j 8

grade-csr-synth: $(GRADE_CSR_RESULTS)/1_2_yosys.v
grade-csr-patch: $(GRADE_CSR_RESULTS)/eco_patch.tcl
grade-csr-eco: $(GRADE_CSR_RESULTS)/6_final.gds

GRADE_CSR_VIEWS_DIR := $(abspath $(BUILD)/views_1232_csr)

grade-csr-views: export MODE_SDC_DIR = $(GRADE_SDC_DIR)
grade-csr-views: grade-csr-eco
	$(call write_views,$(ORFS_GRADE_CSR),$(GRADE_CSR_RESULTS),$(GRADE_CSR_VIEWS_DIR))

GRADE_CSR_OWN = CHECK_ODB=$(abspath $(GRADE_CSR_RESULTS))/6_final.odb SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_1232_csr \
	CONFIG=$(GRADE_CSR_CONFIG) RTL_DIR=$(CSR_SRC)/rtl SKEW_DIR=$(BUILD)/link_skew_1232_csr \
	SCAN_SHIFT_DIR=$(BUILD)/scan_shift_1232_csr RESET_X_DIR=$(BUILD)/reset_x_1232_csr MODE_SDC_DIR=$(GRADE_SDC_DIR) \
	CORE_PERIOD_NS=$(GRADE_PERIOD_NS)

grade-csr-own-checks: $(CSR_DESIGN)
	$(MAKE) --no-print-directory -k own-checks $(GRADE_CSR_OWN)

grade-csr-check-views:
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(GRADE_CSR_VIEWS_DIR) \
		VIEWS_CHECK_DIR=$(BUILD)/views_check_1232_csr LINK_SKEW_TABLE=$(GRADE_SKEW_TABLE) \
		MODE_SDC_DIR=$(GRADE_SDC_DIR) CORE_PERIOD_NS=$(GRADE_PERIOD_NS)

# SIGN-OFF
# Both releases after the flows and ECOs that they start from, with one detailed route at a time.
signoff-csr: macro-views
	$(MAKE) --no-print-directory -j2 grt grade-grt
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory -j2 grade-final eco
	$(MAKE) --no-print-directory csr-views
	$(MAKE) --no-print-directory grade-eco
	$(MAKE) --no-print-directory grade-csr-views
	$(MAKE) --no-print-directory signoff-runs-csr

signoff-runs-csr: $(GRADE_CSR_DESIGN)
	@status=0; \
	signoff run $(CSR_CONFIG) --out $(BUILD)/signoff/$(TOP)_csr -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k csr-own-checks || status=1; \
	signoff run $(GRADE_CSR_CONFIG) --out $(BUILD)/signoff/$(TOP)_1232_csr -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k grade-csr-own-checks || status=1; \
	exit $$status

# FROZEN TABLES
# signoff/brm_slice_csr.frozen.toml and signoff/brm_slice_1232_csr.frozen.toml are committed. These targets write them
# again from the ECOs' results.
.PHONY: csr-frozen-table grade-csr-frozen-table

csr-frozen-table: $(CSR_RESULTS)/6_final.gds
	python3 eco/frozen_table.py csr $(BUILD)/flow/results/asap7/brm_slice/eco/6_final.odb $(CSR_RESULTS)/eco_removed.txt \
		$(CSR_RESULTS)/eco_patch.tcl signoff/$(TOP)_csr.frozen.toml

grade-csr-frozen-table: $(GRADE_CSR_RESULTS)/6_final.gds
	python3 eco/frozen_table.py grade1232_csr $(BUILD)/flow/results/asap7/brm_slice/grade1232_eco/6_final.odb $(GRADE_CSR_RESULTS)/eco_removed.txt \
		$(GRADE_CSR_RESULTS)/eco_patch.tcl signoff/$(TOP)_1232_csr.frozen.toml
