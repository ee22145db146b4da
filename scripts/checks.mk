# Own checks: scan shift, SLVT share and four-state reset
#
# Each check runs on the design and then on a bad case under tests/cases/checks
# that it must reject.

CHECKS_DIR := build/checks
CHECK_THREADS := 3
SLVT_LIMIT_PCT ?= 25
MACRO_MODELS := tests/models/fakeram7_64x256.sv $(PLATFORM_DIR)/verilog/fakeram_256x128.v
CHECK_CASES := tests/cases/checks

.PHONY: check-scan-part check-scan-top check-vt-part check-vt-top check-reset-part check-reset-top
.PHONY: run-scan-part run-scan-top run-vt-part run-vt-top run-reset-part run-reset-top

# $(call expect_rejection,log,exit status,pattern,what): the bad case must end
# with exit 1, must not have failed to run, and must fail for its own reason
define expect_rejection
	grep '^FAIL' $(1) || true; \
	if [ $(2) -eq 1 ] && grep -q $(3) $(1) && ! grep -q 'could not run' $(1); then \
	    echo "$(4) rejects its bad case, as it must"; \
	else \
	    echo "$(4) did not reject its bad case (exit $(2))"; exit 1; \
	fi
endef

# Scan shift
#
# The netlist is written from the placed database, or from a later stage's
# with SCAN_STAGE=route. The bad case ties scan_in[3] at its input buffer.
SCAN_STAGE ?= place
SCAN_DB := $(PART_DIR)/$(SCAN_STAGE)/$(PART).odb
SCAN_CHAINS := $(PART_DIR)/stitch/chains.rpt
SCAN_DIR := $(CHECKS_DIR)/scan_$(SCAN_STAGE)
SCAN_BAD := $(CHECK_CASES)/tie_scan_in.sed
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --chains $(SCAN_CHAINS) --platform $(PLATFORM_DIR) \
    $(addprefix --macro-model ,$(MACRO_MODELS)) --threads $(CHECK_THREADS)

$(SCAN_DIR)/$(PART).v: private THREADS := $(CHECK_THREADS)
$(SCAN_DIR)/$(PART).v: $(if $(filter place,$(SCAN_STAGE)),$(PART_DIR)/place/$(PART).def,$(SCAN_DB))
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_DB) $@.partial > $(@D)/write_netlist.tcl
	$(PNR_CMD) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }
	mv $@.partial $@

check-scan-part: $(SCAN_DIR)/$(PART).v
	$(SCAN_SHIFT) --netlist $< --work $(SCAN_DIR)/good
	@mkdir -p $(SCAN_DIR)/bad
	sed -f $(SCAN_BAD) $< > $(SCAN_DIR)/bad/$(PART).v
	@! cmp -s $< $(SCAN_DIR)/bad/$(PART).v || { echo "$(SCAN_BAD) changed nothing"; exit 1; }
	@$(SCAN_SHIFT) --netlist $(SCAN_DIR)/bad/$(PART).v --work $(SCAN_DIR)/bad/run > $(SCAN_DIR)/bad/check.txt 2>&1; status=$$?; \
	$(call expect_rejection,$(SCAN_DIR)/bad/check.txt,$$status,'^FAIL chain 3 ',scan shift check)

# Scan shift through the top
#
# Chain k of the top runs through chain k of u_part0 to u_part7 and then
# through the top's own flops, so the partition's netlist and chain report go
# in as a block. Both netlists are
# written afresh on every run, because the databases can be swapped through
# the variables below. The bad case ties scan_in[5] of u_part4, which cuts
# chain 5 between u_part3 and u_part4.
SCAN_TOP_DB ?= $(TOP_DIR)/$(SCAN_STAGE)/$(TOP).odb
SCAN_TOP_CHAINS ?= $(TOP_DIR)/stitch/chains.rpt
SCAN_PART_DB ?= $(SCAN_DB)
SCAN_PART_CHAINS ?= $(SCAN_CHAINS)
SCAN_TOP_DIR ?= $(CHECKS_DIR)/scan_top_$(SCAN_STAGE)
SCAN_PART_NETLIST ?= $(SCAN_TOP_DIR)/$(PART).v
SCAN_TOP_BAD := $(CHECK_CASES)/cut_part_link.sed
SCAN_TOP_TIMEOUT_S ?= 3600
SCAN_TOP_SHIFT = $(PYTHON) scripts/scan_shift.py --top $(TOP) --chains $(SCAN_TOP_CHAINS) \
    --block $(PART)=$(SCAN_PART_NETLIST) --block-chains $(PART)=$(SCAN_PART_CHAINS) --platform $(PLATFORM_DIR) \
    $(addprefix --macro-model ,$(MACRO_MODELS)) --threads $(CHECK_THREADS) --timeout $(SCAN_TOP_TIMEOUT_S)

# $(call write_netlist,database)
define write_netlist
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(1) $@.partial > $(basename $@)_netlist.tcl
	$(PNR_CMD) $(basename $@)_netlist.tcl > $(basename $@)_netlist.log 2>&1 || { tail -20 $(basename $@)_netlist.log; exit 1; }
	mv $@.partial $@
endef

# The placed databases are made along with the placed DEF
$(SCAN_TOP_DIR)/$(TOP).v: private THREADS := $(CHECK_THREADS)
$(SCAN_TOP_DIR)/$(TOP).v: $(if $(filter $(TOP_DIR)/place/$(TOP).odb,$(SCAN_TOP_DB)),$(TOP_DIR)/place/$(TOP).def,$(SCAN_TOP_DB)) FORCE
	$(call write_netlist,$(SCAN_TOP_DB))

$(SCAN_TOP_DIR)/$(PART).v: private THREADS := $(CHECK_THREADS)
$(SCAN_TOP_DIR)/$(PART).v: $(if $(filter $(PART_DIR)/place/$(PART).odb,$(SCAN_PART_DB)),$(PART_DIR)/place/$(PART).def,$(SCAN_PART_DB)) FORCE
	$(call write_netlist,$(SCAN_PART_DB))

check-scan-top: $(SCAN_TOP_DIR)/$(TOP).v $(SCAN_PART_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_PART_CHAINS)
	$(SCAN_TOP_SHIFT) --netlist $< --work $(SCAN_TOP_DIR)/good
	@mkdir -p $(SCAN_TOP_DIR)/bad
	sed -f $(SCAN_TOP_BAD) $< > $(SCAN_TOP_DIR)/bad/$(TOP).v
	@! cmp -s $< $(SCAN_TOP_DIR)/bad/$(TOP).v || { echo "$(SCAN_TOP_BAD) changed nothing"; exit 1; }
	@$(SCAN_TOP_SHIFT) --netlist $(SCAN_TOP_DIR)/bad/$(TOP).v --work $(SCAN_TOP_DIR)/bad/run > $(SCAN_TOP_DIR)/bad/check.txt 2>&1; status=$$?; \
	$(call expect_rejection,$(SCAN_TOP_DIR)/bad/check.txt,$$status,'^FAIL chain 5 .*after u_part3/',top scan shift check)

# SLVT share of the synthesized netlist and the placed DEF of each level. The
# top is counted alone and with its partitions placed. The bad cases are a
# placed DEF with every cell made SLVT and one whose component list does not end.
VT_SHARE = $(PYTHON) scripts/vt_share.py --limit $(SLVT_LIMIT_PCT)
VT_ALL_SLVT := $(CHECK_CASES)/all_slvt.sed
VT_CUT := $(CHECK_CASES)/cut_components.sed

VT_PART_FILES := $(SYNTH_DIR)/$(PART)/$(PART).v $(PART_DIR)/place/$(PART).def
VT_TOP_FILES := $(SYNTH_DIR)/$(TOP)/$(TOP).v $(TOP_DIR)/place/$(TOP).def
VT_TOP_SHARE = $(VT_SHARE) --top $(TOP) --block $(PART)=$(PART_DIR)/place/$(PART).def

check-vt-part: $(VT_PART_FILES)
	$(VT_SHARE) --top $(PART) $^
	@mkdir -p $(CHECKS_DIR)/vt_part
	sed -f $(VT_ALL_SLVT) $(PART_DIR)/place/$(PART).def > $(CHECKS_DIR)/vt_part/all_slvt.def
	sed -f $(VT_CUT) $(PART_DIR)/place/$(PART).def > $(CHECKS_DIR)/vt_part/cut.def
	@$(VT_SHARE) --top $(PART) $(CHECKS_DIR)/vt_part/all_slvt.def > $(CHECKS_DIR)/vt_part/all_slvt.txt 2>&1; status=$$?; \
	$(call expect_rejection,$(CHECKS_DIR)/vt_part/all_slvt.txt,$$status,'^FAIL $(PART) all_slvt.def: SLVT 100.00 %',SLVT share check)
	@$(VT_SHARE) --top $(PART) $(CHECKS_DIR)/vt_part/cut.def > $(CHECKS_DIR)/vt_part/cut.txt 2>&1; status=$$?; \
	$(call expect_rejection,$(CHECKS_DIR)/vt_part/cut.txt,$$status,'^FAIL $(PART) cut.def: ',SLVT share check)

check-vt-top: $(VT_TOP_FILES) $(PART_DIR)/place/$(PART).def
	$(VT_TOP_SHARE) $(VT_TOP_FILES)
	@mkdir -p $(CHECKS_DIR)/vt_top
	sed -f $(VT_ALL_SLVT) $(TOP_DIR)/place/$(TOP).def > $(CHECKS_DIR)/vt_top/all_slvt.def
	@$(VT_TOP_SHARE) $(CHECKS_DIR)/vt_top/all_slvt.def > $(CHECKS_DIR)/vt_top/all_slvt.txt 2>&1; status=$$?; \
	$(call expect_rejection,$(CHECKS_DIR)/vt_top/all_slvt.txt,$$status,'^FAIL $(TOP) all_slvt.def: SLVT 100.00 %',SLVT share check)

# Four-state reset, on the RTL of each level. The bad case drops the reset
# of det_valid.
RESET_BAD := rtl/det_output.sv=$(CHECK_CASES)/det_valid_no_reset.sed
RESET_CHECK = $(PYTHON) tools/reset_xcheck.py --simulator $(SIMULATOR) --platform $(PLATFORM_DIR) \
    $(addprefix --macro-model ,$(MACRO_MODELS)) --threads $(CHECK_THREADS)

# $(call reset_check,level)
define reset_check
	$(RESET_CHECK) --design designs/$(1).json --work $(CHECKS_DIR)/reset_$(1)/good
	@$(RESET_CHECK) --design designs/$(1).json --work $(CHECKS_DIR)/reset_$(1)/bad --mutate $(RESET_BAD) \
	    > $(CHECKS_DIR)/reset_$(1)/bad.txt 2>&1; status=$$?; \
	$(call expect_rejection,$(CHECKS_DIR)/reset_$(1)/bad.txt,$$status,'^FAIL $(1) det_valid: ',reset X check of $(1))
endef

check-reset-part:
	@mkdir -p $(CHECKS_DIR)/reset_$(PART)
	$(call reset_check,$(PART))

check-reset-top:
	@mkdir -p $(CHECKS_DIR)/reset_$(TOP)
	$(call reset_check,$(TOP))

# Single runs for the sign-off faults
#
# Each target runs its check once, on the files as they stand, and exits 1
# when the check fails. None of them makes anything first: a fault damages
# one input in a copy of the build, and a rule that remade it, or remade the
# layout behind it, would hide the damage. Scan shift takes the netlists that
# the final stage writes, with the chain reports of the same build.
RUN_DIR := $(CHECKS_DIR)/run
RUN_PART_NETLIST ?= $(PART_DIR)/final/$(PART).v
RUN_TOP_NETLIST ?= $(TOP_DIR)/final/$(TOP).v

run-scan-part:
	$(SCAN_SHIFT) --netlist $(RUN_PART_NETLIST) --work $(RUN_DIR)/scan_part

run-scan-top: SCAN_PART_NETLIST = $(RUN_PART_NETLIST)
run-scan-top:
	$(SCAN_TOP_SHIFT) --netlist $(RUN_TOP_NETLIST) --work $(RUN_DIR)/scan_top

run-vt-part:
	$(VT_SHARE) --top $(PART) $(VT_PART_FILES)

run-vt-top:
	$(VT_TOP_SHARE) $(VT_TOP_FILES)

run-reset-part:
	$(RESET_CHECK) --design designs/$(PART).json --work $(RUN_DIR)/reset_$(PART)

run-reset-top:
	$(RESET_CHECK) --design designs/$(TOP).json --work $(RUN_DIR)/reset_$(TOP)
