# Manul-DET build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

OPENROAD ?= openroad
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: ci ci-flow floorplan-part place-part check-floorplan-part FORCE

ci: ci-flow

# Layout stamps
#
# A stage is redone when the content of its inputs changes, not their dates.
# The stamp is rewritten only when the hash of its files and settings differs.
define layout_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -r "$$file" || { echo "missing input $$file"; exit 1; }; done
	@{ for file in $(1); do echo "$$file"; cat "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call layout_stage,script,stage name): runs one stage and keeps its log and run time
define layout_stage
	@mkdir -p $(@D)
	@echo "layout $(PART) $(2)"
	@start=$$(date +%s); \
	BLOCK=$(PART) BUILD_DIR=$(PART_DIR) NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) \
	    $(PNR_CMD) $(1) > $(@D)/$(2).log 2>&1 || { tail -30 $(@D)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
endef

# Partition layout
PART := mdet_part
PART_DIR := build/$(PART)
PART_NETLIST ?= build/synth/$(PART)/$(PART).v
PART_SDC ?= constraints/$(PART).sdc
PART_FLOW := flow/$(PART)
LAYOUT_COMMON := flow/common.tcl $(PART_FLOW)/setup.tcl $(PART_NETLIST) $(PART_SDC)
LAYOUT_SETTINGS := $(PNR_CMD) $(PLATFORM_DIR)

$(PART_DIR)/floorplan/inputs.sha256: $(PART_NETLIST) FORCE
	$(call layout_stamp,$(LAYOUT_COMMON) flow/scan.tcl $(addprefix $(PART_FLOW)/,floorplan.tcl macros.tcl power.tcl pins.tcl),$(LAYOUT_SETTINGS))

$(PART_DIR)/floorplan/$(PART).odb: $(PART_DIR)/floorplan/inputs.sha256
	$(call layout_stage,$(PART_FLOW)/floorplan.tcl,floorplan)

$(PART_DIR)/scan/inputs.sha256: $(PART_DIR)/floorplan/$(PART).odb FORCE
	$(call layout_stamp,$(LAYOUT_COMMON) $< flow/scan.tcl flow/scan_swap.tcl,$(LAYOUT_SETTINGS))

$(PART_DIR)/scan/$(PART).odb: $(PART_DIR)/scan/inputs.sha256
	$(call layout_stage,flow/scan_swap.tcl,scan)

$(PART_DIR)/gpl/inputs.sha256: $(PART_DIR)/scan/$(PART).odb FORCE
	$(call layout_stamp,$(LAYOUT_COMMON) $< flow/global_place.tcl,$(LAYOUT_SETTINGS))

$(PART_DIR)/gpl/$(PART).odb: $(PART_DIR)/gpl/inputs.sha256
	$(call layout_stage,flow/global_place.tcl,gpl)

$(PART_DIR)/stitch/inputs.sha256: $(PART_DIR)/gpl/$(PART).odb FORCE
	$(call layout_stamp,$(LAYOUT_COMMON) $< flow/scan.tcl flow/scan_stitch.tcl,$(LAYOUT_SETTINGS))

$(PART_DIR)/stitch/$(PART).odb: $(PART_DIR)/stitch/inputs.sha256
	$(call layout_stage,flow/scan_stitch.tcl,stitch)

$(PART_DIR)/place/inputs.sha256: $(PART_DIR)/stitch/$(PART).odb FORCE
	$(call layout_stamp,$(LAYOUT_COMMON) $< flow/scan.tcl flow/detail_place.tcl,$(LAYOUT_SETTINGS))

$(PART_DIR)/place/$(PART).def: $(PART_DIR)/place/inputs.sha256
	$(call layout_stage,flow/detail_place.tcl,place)

# The picture comes from OpenROAD's own viewer, off screen
$(PART_DIR)/place/$(PART).png: $(PART_DIR)/place/$(PART).def flow/picture.tcl
	rm -f $@
	BLOCK=$(PART) BUILD_DIR=$(PART_DIR) NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) STAGE=place \
	    QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/picture.tcl \
	    > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@ || { tail -5 $(@D)/picture.log; echo "no picture written"; exit 1; }

$(PART_DIR)/report.txt: $(PART_DIR)/place/$(PART).def
	{ echo "Outline"; cat $(PART_DIR)/floorplan/outline.rpt; \
	  echo; echo "Scan chains"; sed -n '1,/^$$/p' $(PART_DIR)/stitch/chains.rpt; \
	  echo "Placed"; cat $(PART_DIR)/place/utilization.rpt; \
	  grep -E '^(tns|wns|worst slack)' $(PART_DIR)/place/timing.rpt; \
	  echo; echo "Run time"; cat $(addsuffix /runtime.txt,$(addprefix $(PART_DIR)/,floorplan scan gpl stitch place)); } > $@
	cat $@

floorplan-part: $(PART_DIR)/floorplan/$(PART).odb

place-part: $(PART_DIR)/place/$(PART).def $(PART_DIR)/place/$(PART).png $(PART_DIR)/report.txt

# Own floorplan check, on the placed partition and on a bad case that it must
# reject: the placed DEF with one result pin moved to the wrong edge
FLOORPLAN_BAD := tests/cases/floorplan_bad/move_pin.sed

check-floorplan-part: $(PART_DIR)/place/$(PART).def
	$(PYTHON) scripts/check_floorplan.py --def $< --setup $(PART_FLOW)/setup.tcl
	@mkdir -p $(PART_DIR)/floorplan_bad
	sed -f $(FLOORPLAN_BAD) $< > $(PART_DIR)/floorplan_bad/$(PART).def
	@! cmp -s $< $(PART_DIR)/floorplan_bad/$(PART).def || { echo "$(FLOORPLAN_BAD) changed nothing"; exit 1; }
	@$(PYTHON) scripts/check_floorplan.py --def $(PART_DIR)/floorplan_bad/$(PART).def \
	    --setup $(PART_FLOW)/setup.tcl > $(PART_DIR)/floorplan_bad/check.txt 2>&1; status=$$?; \
	grep "^FAIL" $(PART_DIR)/floorplan_bad/check.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pins: .*det_valid: not on the east edge' $(PART_DIR)/floorplan_bad/check.txt \
	    && ! grep -q '^FAIL parse' $(PART_DIR)/floorplan_bad/check.txt; then \
	    echo "floorplan check rejects the bad case, as it must"; \
	else \
	    echo "floorplan check did not reject the bad case for its pin (exit $$status)"; exit 1; \
	fi

ci-flow: $(PART_DIR)/place/$(PART).def check-floorplan-part
