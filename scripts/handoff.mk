# Hand-off views of both levels, from their final databases
#
# The partition's abstract and timing views are its flow's own (make
# views-part) and are copied. Everything else is written here.

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
# The run that the views come from; by default the checkout's commit (RUN_NAME)
HANDOFF_RUN ?= $(RUN_NAME)
HANDOFF_THREADS := 2
HANDOFF_CPUS ?=
HANDOFF_PIN := $(if $(HANDOFF_CPUS),taskset -c $(HANDOFF_CPUS))
HANDOFF_PART_FINAL ?= $(PART_DIR)/final
HANDOFF_TOP_FINAL ?= $(TOP_DIR)/final
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS := $(PART) $(TOP)

$(HANDOFF_DIR)/%: override THREADS := $(HANDOFF_THREADS)

HANDOFF_DB_$(PART) := $(HANDOFF_PART_FINAL)/$(PART).odb
HANDOFF_DB_$(TOP) := $(HANDOFF_TOP_FINAL)/$(TOP).odb
HANDOFF_PART_VIEWS := $(HANDOFF_PART_FINAL)/$(PART).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_FINAL)/$(PART)_$(corner).lib)
HANDOFF_SCRIPTS := flow/handoff.tcl flow/views.tcl flow/common.tcl flow/extract.tcl flow/stream_gds.py $(TOP_FLOW)/stream_gds.py \
    $(foreach level,$(HANDOFF_LEVELS),flow/$(level)/setup.tcl flow/$(level)/route.tcl constraints/$(level).sdc) \
    $(TOP_FLOW)/procs.tcl

# Files of the hand-off, relative to its folder
HANDOFF_FILES := \
    $(foreach level,$(HANDOFF_LEVELS),gds/$(level).gds lef/$(level).lef netlist/$(level).v netlist/$(level).pg.v \
        spef/$(level).spef $(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode).sdc) \
        $(foreach corner,$(HANDOFF_CORNERS),lib/$(level)_$(corner).lib)) \
    $(foreach corner,$(HANDOFF_CORNERS),reports/$(TOP)_clocks_$(corner).rpt)

.PHONY: handoff integration-tables

# Inputs and settings. The views must not be older than the database they
# were written from.
$(HANDOFF_WORK)/inputs.sha256: FORCE
	@test -n "$(HANDOFF_RUN)" || { echo "HANDOFF_RUN names no run"; exit 1; }
	@for view in $(HANDOFF_PART_VIEWS); do \
	    test -s "$$view" || { echo "missing view $$view: run make views-part"; exit 1; }; \
	    test ! "$$view" -ot $(HANDOFF_DB_$(PART)) || { echo "$$view is older than $(HANDOFF_DB_$(PART)): run make views-part"; exit 1; }; \
	done
	$(call layout_stamp,$(HANDOFF_DB_$(PART)) $(HANDOFF_DB_$(TOP)) $(HANDOFF_PART_VIEWS) $(HANDOFF_SCRIPTS),$(LAYOUT_SETTINGS) $(HANDOFF_RUN))
	@test $(HANDOFF_WORK)/runtime.txt -nt $@ || rm -f $(HANDOFF_WORK)/runtime.txt

# $(call handoff_session,level,step,log name,more variables): one session of
# flow/handoff.tcl, with its log and run time
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@echo "hand-off $(1) $(3)"
	@start=$$(date +%s); \
	BLOCK=$(1) BUILD_DIR=$(HANDOFF_WORK)/$(1) HANDOFF_STEP=$(2) HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_RUN=$(HANDOFF_RUN) NETLIST=$(HANDOFF_DIR)/netlist/$(1).v SDC=constraints/$(1).sdc \
	    PART_VIEWS=$(HANDOFF_DIR)/lib $(4) $(HANDOFF_PIN) $(PNR_CMD) flow/handoff.tcl \
	    > $(HANDOFF_WORK)/$(1)/$(3).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1)/$(3).log; exit 1; }; \
	echo "$(1) $(3) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/runtime.txt
endef

# The partition's own views
$(HANDOFF_DIR)/lef/$(PART).lef: $(HANDOFF_WORK)/inputs.sha256
	@mkdir -p $(@D)
	cp $(HANDOFF_PART_FINAL)/$(PART).lef $@

$(HANDOFF_DIR)/lib/$(PART)_%.lib: $(HANDOFF_WORK)/inputs.sha256
	@mkdir -p $(@D)
	cp $(HANDOFF_PART_FINAL)/$(PART)_$*.lib $@

# DEF, netlists and SPEF of each level
$(HANDOFF_WORK)/$(PART)/handoff/$(PART).def $(HANDOFF_DIR)/netlist/$(PART).v $(HANDOFF_DIR)/netlist/$(PART).pg.v \
    $(HANDOFF_DIR)/spef/$(PART).spef &: $(HANDOFF_WORK)/inputs.sha256
	$(call handoff_session,$(PART),layout,layout)

$(HANDOFF_WORK)/$(TOP)/handoff/$(TOP).def $(HANDOFF_DIR)/netlist/$(TOP).v $(HANDOFF_DIR)/netlist/$(TOP).pg.v \
    $(HANDOFF_DIR)/spef/$(TOP).spef &: $(HANDOFF_WORK)/inputs.sha256 $(foreach corner,SS FF,$(HANDOFF_DIR)/lib/$(PART)_$(corner).lib) \
    $(HANDOFF_DIR)/lef/$(PART).lef
	$(call handoff_session,$(TOP),layout,layout,PART_LEF=$(HANDOFF_DIR)/lef/$(PART).lef)

# The top's abstract, by the partition's own writer, which gives the edge
# pins their own metal. It reads the database as BUILD_DIR/final/NAME.odb.
$(HANDOFF_DIR)/lef/$(TOP).lef: $(HANDOFF_WORK)/inputs.sha256 $(HANDOFF_DIR)/netlist/$(TOP).v
	@mkdir -p $(HANDOFF_WORK)/$(TOP)_lef/final $(@D)
	ln -sfn $(abspath $(HANDOFF_DB_$(TOP))) $(HANDOFF_WORK)/$(TOP)_lef/final/$(TOP).odb
	@echo "hand-off $(TOP) lef"
	@start=$$(date +%s); \
	BLOCK=$(TOP) BUILD_DIR=$(HANDOFF_WORK)/$(TOP)_lef NETLIST=$(HANDOFF_DIR)/netlist/$(TOP).v VIEW=lef \
	    $(HANDOFF_PIN) $(PNR_CMD) flow/views.tcl > $(HANDOFF_WORK)/$(TOP)_lef/lef.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/$(TOP)_lef/lef.log; exit 1; }; \
	echo "$(TOP) lef $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/runtime.txt
	cp $(HANDOFF_WORK)/$(TOP)_lef/views/$(TOP).lef $@

# Timing views and clock reports of the top, one corner a session
$(HANDOFF_DIR)/lib/$(TOP)_%.lib $(HANDOFF_DIR)/reports/$(TOP)_clocks_%.rpt: $(HANDOFF_DIR)/spef/$(TOP).spef \
    $(HANDOFF_DIR)/lib/$(PART)_%.lib
	$(call handoff_session,$(TOP),liberty,liberty_$*,HANDOFF_CORNER=$*)

# SDC of each level and mode, one mode a session
$(HANDOFF_DIR)/sdc/$(PART)_%.sdc: $(HANDOFF_DIR)/spef/$(PART).spef
	$(call handoff_session,$(PART),sdc,sdc_$*,SIGNOFF_MODE=$*)

$(HANDOFF_DIR)/sdc/$(TOP)_%.sdc: $(HANDOFF_DIR)/spef/$(TOP).spef $(HANDOFF_DIR)/lib/$(PART)_SS.lib
	$(call handoff_session,$(TOP),sdc,sdc_$*,SIGNOFF_MODE=$*)

# GDS from the DEF just written. The partition's GDS takes the place of its
# abstract in the top's.
$(HANDOFF_DIR)/gds/$(PART).gds: $(HANDOFF_WORK)/$(PART)/handoff/$(PART).def flow/stream_gds.py
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(HANDOFF_PIN) $(PYTHON) flow/stream_gds.py --def $< --platform $(PLATFORM_DIR) --macros "$(MACRO_MASTERS)" --out $@ \
	    > $(HANDOFF_WORK)/$(PART)/gds.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(PART)/gds.log; exit 1; }; \
	echo "$(PART) gds $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/runtime.txt
	@cat $(HANDOFF_WORK)/$(PART)/gds.log

$(HANDOFF_DIR)/gds/$(TOP).gds: $(HANDOFF_WORK)/$(TOP)/handoff/$(TOP).def $(TOP_FLOW)/stream_gds.py \
    $(HANDOFF_DIR)/gds/$(PART).gds $(HANDOFF_DIR)/lef/$(PART).lef
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(HANDOFF_PIN) $(PYTHON) $(TOP_FLOW)/stream_gds.py --def $< --platform $(PLATFORM_DIR) \
	    --part-lef $(HANDOFF_DIR)/lef/$(PART).lef --part-gds $(HANDOFF_DIR)/gds/$(PART).gds --out $@ \
	    > $(HANDOFF_WORK)/$(TOP)/gds.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(TOP)/gds.log; exit 1; }; \
	echo "$(TOP) gds $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/runtime.txt
	@cat $(HANDOFF_WORK)/$(TOP)/gds.log

# Manifest
#
# Every file must be there, not empty and of its format, and nothing else may
# stand in the folder. The bad case is a folder with one file missing and one
# empty, which must be rejected without a manifest.
HANDOFF_MANIFEST = $(PYTHON) scripts/handoff_manifest.py --run "$(HANDOFF_RUN)" --commit $$(git rev-parse HEAD) \
    --tree $$(test -z "$$(git status --porcelain --untracked-files=no)" && echo clean || echo changed) \
    $(addprefix --block ,$(HANDOFF_LEVELS))
HANDOFF_COPIED := lef/$(PART).lef=$(HANDOFF_PART_FINAL)/$(PART).lef \
    $(foreach corner,$(HANDOFF_CORNERS),lib/$(PART)_$(corner).lib=$(HANDOFF_PART_FINAL)/$(PART)_$(corner).lib)

$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py FORCE
	$(HANDOFF_MANIFEST) --dir $(HANDOFF_DIR) $(addprefix --input ,$(HANDOFF_DB_$(PART)) $(HANDOFF_DB_$(TOP))) \
	    $(addprefix --copied ,$(HANDOFF_COPIED)) $(HANDOFF_FILES)
	@rm -rf $(HANDOFF_WORK)/bad && mkdir -p $(HANDOFF_WORK)/bad/sdc
	cp $(HANDOFF_DIR)/sdc/$(TOP)_func.sdc $(HANDOFF_WORK)/bad/sdc/
	touch $(HANDOFF_WORK)/bad/sdc/$(TOP)_shift.sdc
	@$(HANDOFF_MANIFEST) --dir $(HANDOFF_WORK)/bad sdc/$(TOP)_func.sdc sdc/$(TOP)_shift.sdc lef/$(TOP).lef \
	    > $(HANDOFF_WORK)/bad.txt 2>&1; status=$$?; \
	$(call expect_rejection,$(HANDOFF_WORK)/bad.txt,$$status,'^FAIL empty sdc/$(TOP)_shift.sdc',hand-off manifest); \
	grep -q '^FAIL missing lef/$(TOP).lef' $(HANDOFF_WORK)/bad.txt || { echo "the missing LEF went unseen"; exit 1; }; \
	test ! -e $(HANDOFF_WORK)/bad/MANIFEST || { echo "the rejected folder got a manifest"; exit 1; }

handoff: $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_WORK)/runtime.txt

# Pin and clock tables of the integration guide, from the hand-off. The bad
# case is the hand-off with the setup skew left out of the SS clock report,
# which must be rejected without touching its copy of the document.
INTEGRATION_DOC := doc/integration.rst
INTEGRATION_TABLES = $(PYTHON) scripts/integration_tables.py --block $(TOP)
INTEGRATION_BAD := $(CHECK_CASES)/drop_setup_skew.sed
INTEGRATION_BAD_DIR := $(HANDOFF_WORK)/tables_bad

integration-tables: $(HANDOFF_DIR)/MANIFEST scripts/integration_tables.py
	@rm -rf $(INTEGRATION_BAD_DIR) && mkdir -p $(INTEGRATION_BAD_DIR)/reports
	ln -s $(abspath $(HANDOFF_DIR)/lef) $(abspath $(HANDOFF_DIR)/sdc) $(INTEGRATION_BAD_DIR)/
	cp $(foreach corner,TT FF,$(HANDOFF_DIR)/reports/$(TOP)_clocks_$(corner).rpt) $(INTEGRATION_BAD_DIR)/reports/
	sed -f $(INTEGRATION_BAD) $(HANDOFF_DIR)/reports/$(TOP)_clocks_SS.rpt > $(INTEGRATION_BAD_DIR)/reports/$(TOP)_clocks_SS.rpt
	@! cmp -s $(HANDOFF_DIR)/reports/$(TOP)_clocks_SS.rpt $(INTEGRATION_BAD_DIR)/reports/$(TOP)_clocks_SS.rpt \
	    || { echo "$(INTEGRATION_BAD) changed nothing"; exit 1; }
	cp $(INTEGRATION_DOC) $(INTEGRATION_BAD_DIR)/integration.rst
	@$(INTEGRATION_TABLES) --handoff $(INTEGRATION_BAD_DIR) --doc $(INTEGRATION_BAD_DIR)/integration.rst \
	    > $(INTEGRATION_BAD_DIR)/check.txt 2>&1; status=$$?; \
	$(call expect_rejection,$(INTEGRATION_BAD_DIR)/check.txt,$$status,'^FAIL .*_clocks_SS.rpt: no setup skew of clk',integration tables); \
	cmp -s $(INTEGRATION_DOC) $(INTEGRATION_BAD_DIR)/integration.rst || { echo "the rejected tables still rewrote their document"; exit 1; }
	$(INTEGRATION_TABLES) --handoff $(HANDOFF_DIR) --doc $(INTEGRATION_DOC)
