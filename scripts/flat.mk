# Flat timing of both levels, and the partition's port budgets against it

FLAT_DIR := build/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_THREADS := 3
FLAT_CMD = $(PNR_EXE) -exit -no_init -no_splash -threads $(FLAT_THREADS)
FAST_LIBRARIES := $(subst _SS_,_FF_,$(SLOW_LIBRARIES))

FLAT_PART_NETLIST ?= build/mdet_part/final/mdet_part.v
FLAT_PART_SPEF ?= build/mdet_part/final/mdet_part.spef
FLAT_SDC ?= constraints/mdet_top.sdc

# The routed top replaces the placed one as soon as its netlist and SPEF
# exist. Until then the netlist is written from the placed database and the
# wires are estimated from the placement (TOP_SOURCE=placed).
TOP_FINAL_DIR := build/mdet_top/final
TOP_PLACED_DB ?= build/mdet_top/place/mdet_top.odb
TOP_SOURCE ?= $(if $(and $(wildcard $(TOP_FINAL_DIR)/mdet_top.v),$(wildcard $(TOP_FINAL_DIR)/mdet_top.spef)),final,placed)

ifeq ($(TOP_SOURCE),final)
FLAT_TOP_NETLIST := $(TOP_FINAL_DIR)/mdet_top.v
FLAT_TOP_SPEF := $(TOP_FINAL_DIR)/mdet_top.spef
FLAT_TOP_PARASITICS := extracted
else ifeq ($(TOP_SOURCE),placed)
FLAT_TOP_NETLIST := $(FLAT_DIR)/placed/mdet_top.v
FLAT_TOP_SPEF := $(FLAT_DIR)/placed/mdet_top.spef
FLAT_TOP_PARASITICS := estimated
else
$(error TOP_SOURCE must be final or placed)
endif

FLAT_INPUTS := $(FLAT_PART_NETLIST) $(FLAT_PART_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SDC) scripts/flat_timing.tcl

.PHONY: flat-timing budget-table instance-table flat-bad run-flat-session run-budget-table

$(FLAT_DIR)/placed/mdet_top.v $(FLAT_DIR)/placed/mdet_top.spef &: $(TOP_PLACED_DB) scripts/flat_timing.tcl
	@mkdir -p $(@D)
	PLACED_TOP_DB=$< TOP_NETLIST=$(@D)/mdet_top.v TOP_SPEF=$(@D)/mdet_top.spef FLAT_CORNER=SS SS_LIBRARIES="$(SLOW_LIBRARIES)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(FLAT_CMD) scripts/flat_timing.tcl > $(@D)/placed.log 2>&1 || { tail -20 $(@D)/placed.log; exit 1; }

# $(call flat_session,mode,corner,output folder,netlist of the partition,SPEF of the partition,netlist of the top,SPEF of the top)
define flat_session
	SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_DIR=$(3) SS_LIBRARIES="$(SLOW_LIBRARIES)" FF_LIBRARIES="$(FAST_LIBRARIES)" \
	    PART_NETLIST=$(4) PART_SPEF=$(5) TOP_NETLIST=$(6) TOP_SPEF=$(7) \
	    TOP_PARASITICS=$(FLAT_TOP_PARASITICS) SDC=$(FLAT_SDC) \
	    $(FLAT_CMD) scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1
endef

# One session for each mode and corner, one after the other, with the
# inputs' hashes kept as they were at the start. Every session runs even
# after one has failed, so that the summary shows all four. A session
# passes only if it exits 0 and its summary says that setup and hold are
# met. A failed run leaves the joined summary in summary.failed.rpt instead
# of the target, so that the budget and instance tables cannot read it.
$(FLAT_DIR)/summary.rpt: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@rm -f $@ $(FLAT_DIR)/summary.failed.rpt $(FLAT_DIR)/runtime.txt.new
	@sha256sum $(FLAT_INPUTS) > $(FLAT_DIR)/inputs.sha256
	@failed=; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    echo "flat timing, $$mode at $$corner"; \
	    start=$$(date +%s); \
	    rm -f $(FLAT_DIR)/$$mode/$$corner/summary.rpt; \
	    if $(call flat_session,$${mode},$${corner},$(FLAT_DIR),$(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF)) \
	        && grep -qx "$$mode $$corner  setup and hold met" $(FLAT_DIR)/$$mode/$$corner/summary.rpt; then :; \
	    else \
	        tail -20 $(FLAT_DIR)/$${mode}_$$corner.log; failed="$$failed $$mode/$$corner"; \
	    fi; \
	    echo "$$mode $$corner $$(( $$(date +%s) - start )) s" >> $(FLAT_DIR)/runtime.txt.new; \
	done; done; \
	{ echo "top: $(TOP_SOURCE), parasitics $(FLAT_TOP_PARASITICS)"; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	      cat $(FLAT_DIR)/$$mode/$$corner/summary.rpt 2>/dev/null || echo "FAIL $$mode $$corner: no summary"; \
	  done; done; } > $@.new; \
	mv $(FLAT_DIR)/runtime.txt.new $(FLAT_DIR)/runtime.txt; \
	if [ -n "$$failed" ]; then \
	    mv $@.new $(FLAT_DIR)/summary.failed.rpt; cat $(FLAT_DIR)/summary.failed.rpt; \
	    echo "FAIL flat timing:$$failed (summary in $(FLAT_DIR)/summary.failed.rpt)"; exit 1; \
	fi; \
	mv $@.new $@; cat $@

flat-timing: $(FLAT_DIR)/summary.rpt

# Budgets of the partition against the flat run in function mode
BUDGET_MARGIN_SETUP ?= 20
BUDGET_MARGIN_HOLD ?= 10
BUDGET_TABLE = $(PYTHON) scripts/budget_table.py --setup-margin $(BUDGET_MARGIN_SETUP) --hold-margin $(BUDGET_MARGIN_HOLD)

# The tables in doc/budgets.rst name the run that made them (FLAT_RUN_NAME=F4).
# Without a name, the run is named after the checkout's commit (RUN_NAME in
# the Makefile), so that make signoff needs no setting.
FLAT_RUN_NAME ?= $(RUN_NAME)

define need_run_name
	@test -n "$(FLAT_RUN_NAME)" || { echo "$@ needs FLAT_RUN_NAME, the name of the flat run for the document"; exit 1; }
endef

# Each run writes its groups' margins (BUDGET_GROUPS). Once a rebudget is
# taken, the table compares the run with the margins of the flat run before
# it, written so and committed (BUDGET_BEFORE), since that run's layouts are
# no longer built. Flat run F9's are in runs/f9_budget_groups.tsv; no
# rebudget stands in the partition's SDC, so none is compared by default.
BUDGET_BEFORE ?=
BUDGET_GROUPS ?= $(FLAT_DIR)/budget_groups.tsv
BUDGET_BEFORE_CASE := runs/f9_budget_groups.tsv

budget-table: $(FLAT_DIR)/summary.rpt scripts/budget_table.py constraints/mdet_part.sdc $(BUDGET_BEFORE)
	$(need_run_name)
	$(BUDGET_TABLE) --flat $(FLAT_DIR) --sdc constraints/mdet_part.sdc --doc doc/budgets.rst --run $(FLAT_RUN_NAME) \
	    $(if $(BUDGET_BEFORE),--before $(BUDGET_BEFORE)) --write-groups $(BUDGET_GROUPS) \
	    > $(FLAT_DIR)/budgets.txt || { cat $(FLAT_DIR)/budgets.txt; exit 1; }
	@echo "doc/budgets.rst rewritten from $(FLAT_DIR)"

# Setup and hold of each instance and kind of path, from all four sessions
INSTANCE_TABLE = $(PYTHON) scripts/instance_table.py

instance-table: $(FLAT_DIR)/summary.rpt scripts/instance_table.py
	$(need_run_name)
	$(INSTANCE_TABLE) --flat $(FLAT_DIR) --run $(FLAT_RUN_NAME) --doc doc/budgets.rst > $(FLAT_DIR)/instances.txt \
	    || { cat $(FLAT_DIR)/instances.txt; exit 1; }
	@echo "doc/budgets.rst rewritten from $(FLAT_DIR)"

# Bad inputs, each of which must stop its script with the expected message
FLAT_BAD := tests/cases/flat_bad
FLAT_BAD_DIR := $(FLAT_DIR)/bad

# $(call expect_failure,name,log,message)
define expect_failure
	@status=$$(cat $(FLAT_BAD_DIR)/$(1).status); \
	if [ "$$status" -eq 1 ] && grep -q '$(3)' $(2); then \
	    echo "$(1): rejected, as it must be"; \
	else \
	    echo "$(1): not rejected (exit $$status)"; tail -5 $(2); exit 1; \
	fi
endef

flat-bad: $(FLAT_INPUTS) $(BUDGET_BEFORE_CASE)
	@mkdir -p $(FLAT_BAD_DIR)/missing_net $(FLAT_BAD_DIR)/unlinked $(FLAT_BAD_DIR)/slow_net $(FLAT_BAD_DIR)/budgets $(FLAT_BAD_DIR)/instances $(FLAT_BAD_DIR)/before
	sed -f $(FLAT_BAD)/drop_net.sed $(FLAT_PART_SPEF) > $(FLAT_BAD_DIR)/mdet_part.spef
	@! cmp -s $(FLAT_PART_SPEF) $(FLAT_BAD_DIR)/mdet_part.spef || { echo "drop_net.sed changed nothing"; exit 1; }
	-$(call flat_session,func,SS,$(FLAT_BAD_DIR)/missing_net,$(FLAT_PART_NETLIST),$(FLAT_BAD_DIR)/mdet_part.spef,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF)); \
	    echo $$? > $(FLAT_BAD_DIR)/missing_net.status
	$(call expect_failure,missing_net,$(FLAT_BAD_DIR)/missing_net/func_SS.log,driven nets without parasitics)
	sed -f $(FLAT_BAD)/unknown_cell.sed $(FLAT_TOP_NETLIST) > $(FLAT_BAD_DIR)/mdet_top.v
	@! cmp -s $(FLAT_TOP_NETLIST) $(FLAT_BAD_DIR)/mdet_top.v || { echo "unknown_cell.sed changed nothing"; exit 1; }
	-$(call flat_session,func,SS,$(FLAT_BAD_DIR)/unlinked,$(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_BAD_DIR)/mdet_top.v,$(FLAT_TOP_SPEF)); \
	    echo $$? > $(FLAT_BAD_DIR)/unlinked.status
	$(call expect_failure,unlinked,$(FLAT_BAD_DIR)/unlinked/func_SS.log,mdet_top does not link)
	sed -f $(FLAT_BAD)/slow_net.sed $(FLAT_TOP_SPEF) > $(FLAT_BAD_DIR)/mdet_top.spef
	@! cmp -s $(FLAT_TOP_SPEF) $(FLAT_BAD_DIR)/mdet_top.spef || { echo "slow_net.sed changed nothing"; exit 1; }
	-$(call flat_session,func,SS,$(FLAT_BAD_DIR)/slow_net,$(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_TOP_NETLIST),$(FLAT_BAD_DIR)/mdet_top.spef); \
	    echo $$? > $(FLAT_BAD_DIR)/slow_net.status
	$(call expect_failure,slow_net,$(FLAT_BAD_DIR)/slow_net/func_SS.log,^FAIL func SS setup: worst slack -)
	sed -f $(FLAT_BAD)/drop_budget.sed constraints/mdet_part.sdc > $(FLAT_BAD_DIR)/budgets/mdet_part.sdc
	@! cmp -s constraints/mdet_part.sdc $(FLAT_BAD_DIR)/budgets/mdet_part.sdc || { echo "drop_budget.sed changed nothing"; exit 1; }
	cp doc/budgets.rst $(FLAT_BAD_DIR)/budgets/budgets.rst
	-$(BUDGET_TABLE) --flat $(FLAT_DIR) --sdc $(FLAT_BAD_DIR)/budgets/mdet_part.sdc --doc $(FLAT_BAD_DIR)/budgets/budgets.rst \
	    > $(FLAT_BAD_DIR)/budgets/table.log 2>&1; echo $$? > $(FLAT_BAD_DIR)/budgets.status
	$(call expect_failure,budgets,$(FLAT_BAD_DIR)/budgets/table.log,no budget det_output_min)
	@cmp -s doc/budgets.rst $(FLAT_BAD_DIR)/budgets/budgets.rst || { echo "the rejected table still rewrote its document"; exit 1; }
	sed -f $(FLAT_BAD)/drop_group.sed $(BUDGET_BEFORE_CASE) > $(FLAT_BAD_DIR)/before/groups.tsv
	@! cmp -s $(BUDGET_BEFORE_CASE) $(FLAT_BAD_DIR)/before/groups.tsv || { echo "drop_group.sed changed nothing"; exit 1; }
	cp doc/budgets.rst $(FLAT_BAD_DIR)/before/budgets.rst
	-$(BUDGET_TABLE) --flat $(FLAT_DIR) --sdc constraints/mdet_part.sdc --doc $(FLAT_BAD_DIR)/before/budgets.rst \
	    --before $(FLAT_BAD_DIR)/before/groups.tsv > $(FLAT_BAD_DIR)/before/table.log 2>&1; echo $$? > $(FLAT_BAD_DIR)/before.status
	$(call expect_failure,before,$(FLAT_BAD_DIR)/before/table.log,has no setup row for gram_inputs at u_part0)
	@cmp -s doc/budgets.rst $(FLAT_BAD_DIR)/before/budgets.rst || { echo "the rejected table still rewrote its document"; exit 1; }
	@for session in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)/$(corner))); do \
	    mkdir -p $(FLAT_BAD_DIR)/instances/$$session && cp $(FLAT_DIR)/$$session/instances.rpt $(FLAT_BAD_DIR)/instances/$$session/ || exit 1; \
	done
	sed -f $(FLAT_BAD)/cut_instances.sed $(FLAT_DIR)/func/SS/instances.rpt > $(FLAT_BAD_DIR)/instances/func/SS/instances.rpt
	@! cmp -s $(FLAT_DIR)/func/SS/instances.rpt $(FLAT_BAD_DIR)/instances/func/SS/instances.rpt || { echo "cut_instances.sed changed nothing"; exit 1; }
	cp doc/budgets.rst $(FLAT_BAD_DIR)/instances/budgets.rst
	-$(INSTANCE_TABLE) --flat $(FLAT_BAD_DIR)/instances --run bad --doc $(FLAT_BAD_DIR)/instances/budgets.rst \
	    > $(FLAT_BAD_DIR)/instances/table.log 2>&1; echo $$? > $(FLAT_BAD_DIR)/instances.status
	$(call expect_failure,instances,$(FLAT_BAD_DIR)/instances/table.log,no rows of u_part5)
	@cmp -s doc/budgets.rst $(FLAT_BAD_DIR)/instances/budgets.rst || { echo "the rejected table still rewrote its document"; exit 1; }

# Single runs for the sign-off faults: one session in function mode at SS,
# and the budget table, each on the inputs as they stand and without making
# them first. The table writes a copy of its document, not the one in doc/.
FLAT_RUN_DIR := $(FLAT_DIR)/run

run-flat-session:
	@mkdir -p $(FLAT_RUN_DIR)
	$(call flat_session,func,SS,$(FLAT_RUN_DIR),$(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF)) \
	    || { tail -5 $(FLAT_RUN_DIR)/func_SS.log; exit 1; }
	tail -3 $(FLAT_RUN_DIR)/func_SS.log

run-budget-table:
	@mkdir -p $(FLAT_RUN_DIR)
	cp doc/budgets.rst $(FLAT_RUN_DIR)/budgets.rst
	$(BUDGET_TABLE) --flat $(FLAT_DIR) --sdc constraints/mdet_part.sdc --doc $(FLAT_RUN_DIR)/budgets.rst
