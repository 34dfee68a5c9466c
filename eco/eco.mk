# FUNCTIONAL ECO: CONVERGENT ROUNDING
# Release 1.1 is release 1.0 with eco/convergent_rounding.patch, made on release 1.0's final database
# (eco/rounding.tcl). The patch is applied to a copy of the RTL, model and testbench, and the frozen sources stay
# as they are.
ECO_PATCH     := eco/convergent_rounding.patch
ECO_SRC       := $(BUILD)/eco/src
ECO_DESIGN    := $(BUILD)/eco/design.json
ROUND_CONFIG  := signoff/$(TOP)_rounding.toml
ROUND_VARIANT := rounding
ROUND_RESULTS := $(FLOW_WORK)/results/asap7/brm_slice/$(ROUND_VARIANT)
ROUND_DIRS     = $(ROUND_RESULTS) $(FLOW_WORK)/logs/asap7/brm_slice/$(ROUND_VARIANT) \
	$(FLOW_WORK)/reports/asap7/brm_slice/$(ROUND_VARIANT) $(FLOW_WORK)/objects/asap7/brm_slice/$(ROUND_VARIANT)
ORFS_ROUND = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ROUND_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco-src eco-synth eco-patch eco-round eco-views eco-bench eco-mutant-proofs

# PATCHED COPY
# design.json of the copy names the patched files from the project's root.
eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCH) design.json $(wildcard rtl/*.sv tb/*.sv model/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) <$(ECO_PATCH)
	sed -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json >$@

# MUTANT PROOFS
# scripts/proofs.mk's two answers to the surviving mutants, on the patched copy: the clear_all trailer-kind mutant
# patched into the copy's brm_out, and the bench with the bank write order check built from the copy.
eco-mutant-proofs: $(ECO_DESIGN)
	$(MAKE) --no-print-directory mutant-proofs PROOF_RTL=$(ECO_SRC)/rtl PROOF_SRC=$(ECO_SRC) \
		PROOF_DESIGN=$(ECO_DESIGN) PROOF_DIR=$(BUILD)/proofs_rounding BANK_DIR=$(BUILD)/bank_order_rounding

# SYNTHESIS
# The flow's own synthesis of the patched RTL, in a variant of its own.
ROUND_NETLIST := $(ROUND_RESULTS)/1_2_yosys.v

eco-synth: $(ROUND_NETLIST)

$(ROUND_NETLIST): $(ECO_DESIGN)
	$(ORFS_ROUND) synth VERILOG_FILES="$$(echo $(abspath $(ECO_SRC))/rtl/*.sv)"

# BENCH
eco-bench: eco-src macro-views
	signoff run $(ROUND_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/rounding_bench -j 8

# PATCH
# The registers whose next state changed, from the two RTL designs, and the cones that feed them in the patched RTL's
# netlist.
RELEASE_RESULTS := $(ECO_RESULTS)
ROUND_REGISTERS := $(ROUND_RESULTS)/patch/registers.txt
ROUND_PATCH     := $(ROUND_RESULTS)/eco_patch.tcl
LIBERTY_DIR      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PATCH_LIBERTY    = $(foreach flavor,LVT RVT SLVT,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_$(flavor)_SS_*.lib*)) \
	$(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeregfile_128x64.lib

eco-patch: $(ROUND_PATCH)

$(ROUND_REGISTERS): $(FLOW_RESULTS)/1_2_yosys.v $(ROUND_NETLIST)
	mkdir -p $(@D)
	python3 eco/cones.py registers $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil \
		$(ROUND_RESULTS)/1_1_yosys_canonicalize.rtlil $@

$(ROUND_PATCH): eco/cones.py $(ROUND_REGISTERS) $(RELEASE_RESULTS)/1_2_yosys.v
	python3 eco/cones.py patch $(ROUND_REGISTERS) $(RELEASE_RESULTS)/1_2_yosys.v $(ROUND_NETLIST) \
		$(ROUND_RESULTS)/patch/eco_patch.tcl $(PATCH_LIBERTY) >$(ROUND_RESULTS)/patch/cones.txt \
		|| { cat $(ROUND_RESULTS)/patch/cones.txt; exit 1; }
	grep -v "^cones: changed" $(ROUND_RESULTS)/patch/cones.txt
	cp $(ROUND_RESULTS)/patch/eco_patch.tcl $@

# ECO
# From a copy of release 1.0's final database: the patch, placement and routing of the changed nets
# (eco/rounding.tcl), extraction (eco/extract.tcl), and timing repair by threshold swaps (eco/timing.tcl). The
# stock final report and GDS steps follow.
eco-round: $(ROUND_RESULTS)/6_final.gds

$(ROUND_RESULTS)/6_1_route.odb: $(RELEASE_RESULTS)/6_final.odb $(ROUND_PATCH) eco/rounding.tcl
	mkdir -p $(ROUND_DIRS)
	cp $(RELEASE_RESULTS)/6_final.odb $(ROUND_RESULTS)/eco_start.odb
	cp $(RELEASE_RESULTS)/6_1_fill.sdc $(ROUND_RESULTS)/eco_start.sdc
	cp $(RELEASE_RESULTS)/6_final.spef $(ROUND_RESULTS)/eco_start.spef
	$(ORFS_ROUND) run RUN_SCRIPT=$(abspath eco/rounding.tcl) RUN_LOG_NAME_STEM=eco_round

$(ROUND_RESULTS)/eco_route.spef: $(ROUND_RESULTS)/6_1_route.odb eco/extract.tcl
	$(ORFS_ROUND) run RUN_SCRIPT=$(abspath eco/extract.tcl) RUN_LOG_NAME_STEM=eco_extract

$(ROUND_RESULTS)/6_1_fill.odb: $(ROUND_RESULTS)/eco_route.spef eco/timing.tcl $(FLOW_DIR)/eco_hold.tcl
	$(ORFS_ROUND) run RUN_SCRIPT=$(abspath eco/timing.tcl) RUN_LOG_NAME_STEM=eco_timing

$(ROUND_RESULTS)/6_final.gds: $(ROUND_RESULTS)/6_1_fill.odb
	$(ORFS_ROUND) do-6_report
	$(ORFS_ROUND) do-gds

# OWN CHECKS
# The own checks of release 1.0, on the ECO's database, parasitics and patched RTL, with their outputs apart.
ROUND_OWN = CHECK_ODB=$(abspath $(ROUND_RESULTS))/6_final.odb SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_rounding \
	CONFIG=$(ROUND_CONFIG) RTL_DIR=$(ECO_SRC)/rtl SKEW_DIR=$(BUILD)/link_skew_rounding \
	SCAN_SHIFT_DIR=$(BUILD)/scan_shift_rounding RESET_X_DIR=$(BUILD)/reset_x_rounding

# FROZEN TABLE
# signoff/brm_slice_rounding.frozen.toml is committed. This target writes it again from the ECO's results.
.PHONY: eco-frozen-table
eco-frozen-table: $(ROUND_RESULTS)/6_final.gds
	python3 eco/frozen_table.py rounding $(BUILD)/flow/results/asap7/brm_slice/eco/6_final.odb $(ROUND_RESULTS)/eco_removed.txt $(ROUND_PATCH) \
		signoff/$(TOP)_rounding.frozen.toml

# HAND-OFF VIEWS OF RELEASE 1.1
ROUND_VIEWS_DIR := $(abspath $(BUILD)/views_rounding)

eco-views: eco-round
	$(call write_views,$(ORFS_ROUND),$(ROUND_RESULTS),$(ROUND_VIEWS_DIR))
