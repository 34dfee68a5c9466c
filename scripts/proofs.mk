# MUTANT PROOFS
BUILD ?= build
PROOF_DIR = $(BUILD)/proofs
CLEAR_ALL_PATCH ?= tests/cases/clear_all_trailer_kind.patch
# The RTL, the folder with model/ and tb/, and the design file; eco/eco.mk points them at the ECO's patched copy.
PROOF_RTL = rtl
PROOF_SRC = .
PROOF_DESIGN = design.json
BANK_DIR = $(BUILD)/bank_order

.PHONY: mutant-proofs clear-all-proof bank-order

mutant-proofs: clear-all-proof bank-order

# The patch is applied to a copy of brm_out, renamed so that both stand in one design. sby exits non-zero unless
# both tasks pass, and each status file must read PASS as well.
clear-all-proof:
	rm -rf $(PROOF_DIR)/clear_all_prove $(PROOF_DIR)/clear_all_bmc $(PROOF_DIR)/clear_all.sby $(PROOF_DIR)/brm_out_mutant.sv
	mkdir -p $(PROOF_DIR)
	cp $(PROOF_RTL)/brm_out.sv $(PROOF_DIR)/brm_out_mutant.sv
	patch --no-backup-if-mismatch -s $(PROOF_DIR)/brm_out_mutant.sv $(CLEAR_ALL_PATCH)
	sed -i 's/^module brm_out (/module brm_out_mutant (/' $(PROOF_DIR)/brm_out_mutant.sv
	grep -q '^module brm_out_mutant (' $(PROOF_DIR)/brm_out_mutant.sv
	sed -e 's|@ROOT@|$(CURDIR)|' -e 's|@RTL@|$(abspath $(PROOF_RTL))|' -e 's|@PROOF_DIR@|$(abspath $(PROOF_DIR))|' scripts/clear_all.sby > $(PROOF_DIR)/clear_all.sby
	sby -f -j 2 --prefix $(PROOF_DIR)/clear_all $(PROOF_DIR)/clear_all.sby
	grep -q '^PASS' $(PROOF_DIR)/clear_all_prove/status
	grep -q '^PASS' $(PROOF_DIR)/clear_all_bmc/status

# The bench with the bank probes, which sign-off's bench leaves out
bank-order:
	RTL_DIR=$(PROOF_RTL) SRC_DIR=$(PROOF_SRC) DESIGN_JSON=$(PROOF_DESIGN) bash scripts/bank_order.sh $(BANK_DIR)
