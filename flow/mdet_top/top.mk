# Top layout

TOP := mdet_top
TOP_DIR := build/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_NETLIST ?= build/synth/$(TOP)/$(TOP).v
TOP_SDC ?= constraints/$(TOP).sdc
TOP_THREADS := 4

# Every layout tool of the top runs on exactly four threads
$(TOP_DIR)/%: override THREADS := $(TOP_THREADS)

# The partition's routed abstract replaces the interim one as soon as it
# exists. Until then the interim abstract is written from the placed
# partition.
PART_PLACED_DB ?= build/mdet_part/place/mdet_part.odb
PART_FINAL_LEF ?= build/mdet_part/final/mdet_part.lef
INTERIM_LEF := $(TOP_DIR)/interim/mdet_part.lef
PART_LEF ?= $(if $(wildcard $(PART_FINAL_LEF)),$(PART_FINAL_LEF),$(INTERIM_LEF))

TOP_COMMON := flow/common.tcl $(addprefix $(TOP_FLOW)/,setup.tcl procs.tcl) $(TOP_NETLIST) $(TOP_SDC) $(PART_LEF)
TOP_SETTINGS := $(PNR_CMD) $(PLATFORM_DIR) $(TOP_THREADS)

.PHONY: floorplan-top place-top check-top-floorplan

# Stamp of a stage's inputs, rewritten only when their content changes
define top_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -r "$$file" || { echo "missing input $$file"; exit 1; }; done
	@{ for file in $(1); do echo "$$file"; cat "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call top_stage,script,stage name): one stage on four threads, with its log and run time
define top_stage
	@mkdir -p $(@D)
	@echo "layout $(TOP) $(2)"
	@start=$$(date +%s); \
	BLOCK=$(TOP) BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) PART_LEF=$(PART_LEF) \
	    $(PNR_CMD) $(1) > $(@D)/$(2).log 2>&1 || { tail -30 $(@D)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
endef

$(TOP_DIR)/interim/inputs.sha256: FORCE
	$(call top_stamp,$(PART_PLACED_DB) $(TOP_FLOW)/abstract.tcl,$(TOP_SETTINGS))

$(INTERIM_LEF): $(TOP_DIR)/interim/inputs.sha256
	@mkdir -p $(@D)
	PART_DB=$(PART_PLACED_DB) PART_LEF=$@ $(PNR_CMD) $(TOP_FLOW)/abstract.tcl \
	    > $(@D)/abstract.log 2>&1 || { tail -20 $(@D)/abstract.log; exit 1; }

$(TOP_DIR)/floorplan/inputs.sha256: $(PART_LEF) FORCE
	$(call top_stamp,$(TOP_COMMON) $(addprefix $(TOP_FLOW)/,floorplan.tcl partitions.tcl power.tcl pins.tcl),$(TOP_SETTINGS))

$(TOP_DIR)/floorplan/$(TOP).odb: $(TOP_DIR)/floorplan/inputs.sha256
	$(call top_stage,$(TOP_FLOW)/floorplan.tcl,floorplan)

$(TOP_DIR)/place/inputs.sha256: $(TOP_DIR)/floorplan/$(TOP).odb FORCE
	$(call top_stamp,$(TOP_COMMON) $< $(TOP_FLOW)/place.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/place/$(TOP).def: $(TOP_DIR)/place/inputs.sha256
	$(call top_stage,$(TOP_FLOW)/place.tcl,place)

# The picture comes from OpenROAD's own viewer, off screen
$(TOP_DIR)/place/$(TOP).png: $(TOP_DIR)/place/$(TOP).def $(TOP_FLOW)/picture.tcl
	rm -f $@
	BLOCK=$(TOP) BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) PART_LEF=$(PART_LEF) STAGE=place \
	    QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_THREADS) \
	    $(TOP_FLOW)/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@ || { tail -5 $(@D)/picture.log; echo "no picture written"; exit 1; }

$(TOP_DIR)/report.txt: $(TOP_DIR)/place/$(TOP).def
	{ echo "Partition abstract: $(PART_LEF)"; echo; \
	  echo "Outline"; cat $(TOP_DIR)/floorplan/outline.rpt; \
	  echo; echo "Bumps"; head -1 $(TOP_DIR)/floorplan/bumps.rpt; \
	  echo; echo "Placed"; cat $(TOP_DIR)/place/utilization.rpt; \
	  echo; cat $(TOP_DIR)/place/spines.rpt; \
	  echo; echo "Run time"; cat $(addsuffix /runtime.txt,$(addprefix $(TOP_DIR)/,floorplan place)); } > $@
	cat $@

floorplan-top: $(TOP_DIR)/floorplan/$(TOP).odb

place-top: $(TOP_DIR)/place/$(TOP).def $(TOP_DIR)/place/$(TOP).png $(TOP_DIR)/report.txt

# Own floorplan check, on the placed top and on a bad case that it must
# reject: the placed DEF with u_part5 moved 4 nm north
TOP_FLOORPLAN_BAD := tests/cases/top_floorplan_bad/shift_partition.sed
TOP_CHECK = $(PYTHON) scripts/check_top_floorplan.py --setup $(TOP_FLOW)/setup.tcl --lef $(PART_LEF)

check-top-floorplan: $(TOP_DIR)/place/$(TOP).def
	$(TOP_CHECK) --def $<
	@mkdir -p $(TOP_DIR)/floorplan_bad
	sed -f $(TOP_FLOORPLAN_BAD) $< > $(TOP_DIR)/floorplan_bad/$(TOP).def
	@! cmp -s $< $(TOP_DIR)/floorplan_bad/$(TOP).def || { echo "$(TOP_FLOORPLAN_BAD) changed nothing"; exit 1; }
	@$(TOP_CHECK) --def $(TOP_DIR)/floorplan_bad/$(TOP).def > $(TOP_DIR)/floorplan_bad/check.txt 2>&1; status=$$?; \
	grep "^FAIL" $(TOP_DIR)/floorplan_bad/check.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL origins: .*u_part5' $(TOP_DIR)/floorplan_bad/check.txt \
	    && grep -q '^FAIL channels: ' $(TOP_DIR)/floorplan_bad/check.txt \
	    && grep -q '^FAIL M4 tracks: .*u_part5' $(TOP_DIR)/floorplan_bad/check.txt \
	    && ! grep -q '^FAIL parse' $(TOP_DIR)/floorplan_bad/check.txt; then \
	    echo "top floorplan check rejects the bad case, as it must"; \
	else \
	    echo "top floorplan check did not reject the bad case for its partition (exit $$status)"; exit 1; \
	fi
