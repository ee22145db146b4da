# Manul-DET build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Defined ahead of the includes: the top's stamps read it at once (:=), and
# read after them it was empty in a direct make and set in a sub-make, so
# that make signoff redid the top from its floorplan
OPENROAD ?= openroad
# The open tool extracts parasitics inside the layout sessions (flow/extract.tcl)
export OPENROAD

# The name of a run that is given none: the checkout's commit, with -dirty
# where files differ from it. The first make fixes it and passes it on, so
# that every step of one make signoff gets the same name, although one of
# them rewrites doc/budgets.rst.
ifeq ($(origin RUN_NAME),undefined)
RUN_NAME := $(or $(shell git describe --always --dirty --abbrev=7 --exclude='*' 2>/dev/null),unnamed)
endif
export RUN_NAME

include tools/tools.mk
-include flow/mdet_top/top.mk
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: ci ci-flow floorplan-part place-part check-floorplan-part run-floorplan-part cts-part route-part final-part views-part eco-part FORCE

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

# Every layout tool of the partition runs on exactly eight threads, so that
# a run repeats the signed-off layout
PART_THREADS := 8
$(PART_DIR)/%: override THREADS := $(PART_THREADS)
PART_NETLIST ?= build/synth/$(PART)/$(PART).v
PART_SDC ?= constraints/$(PART).sdc
PART_FLOW := flow/$(PART)
LAYOUT_COMMON := flow/common.tcl flow/extract.tcl $(PART_FLOW)/setup.tcl $(PART_NETLIST) $(PART_SDC)
LAYOUT_SETTINGS := $(PNR_CMD) $(OPENROAD) $(PLATFORM_DIR)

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

# Clock tree, routing and views
#
# Each stage starts from the database of the one before it. The function and
# shift reports time a saved stage again, one mode a session.
CLOCK_SETTINGS := $(PART_FLOW)/clock.tcl
ROUTE_SETTINGS := $(PART_FLOW)/route.tcl
MODES := func shift
VIEW_CORNERS := SS FF TT
MACRO_MASTERS := fakeram_256x128 fakeram7_64x256

$(PART_DIR)/cts/inputs.sha256: $(PART_DIR)/place/$(PART).def FORCE
	$(call layout_stamp,$(LAYOUT_COMMON) $(PART_DIR)/place/$(PART).odb flow/scan.tcl flow/clock_tree.tcl $(CLOCK_SETTINGS),$(LAYOUT_SETTINGS))

$(PART_DIR)/cts/$(PART).odb: $(PART_DIR)/cts/inputs.sha256
	$(call layout_stage,flow/clock_tree.tcl,cts)

$(PART_DIR)/grt/inputs.sha256: $(PART_DIR)/cts/$(PART).odb FORCE
	$(call layout_stamp,$(LAYOUT_COMMON) $< flow/scan.tcl flow/global_route.tcl $(CLOCK_SETTINGS) $(ROUTE_SETTINGS),$(LAYOUT_SETTINGS))

$(PART_DIR)/grt/$(PART).odb: $(PART_DIR)/grt/inputs.sha256
	$(call layout_stage,flow/global_route.tcl,grt)
	@sed -n '/Final congestion report/,/^Total/p' $(@D)/grt.log > $(@D)/overflow.rpt
	@grep -q '^Total' $(@D)/overflow.rpt || { echo "no congestion table in $(@D)/grt.log"; rm -f $@; exit 1; }
	@cat $(@D)/overflow.rpt

$(PART_DIR)/route/inputs.sha256: $(PART_DIR)/grt/$(PART).odb FORCE
	$(call layout_stamp,$(LAYOUT_COMMON) $< flow/scan.tcl flow/detail_route.tcl $(CLOCK_SETTINGS) $(ROUTE_SETTINGS),$(LAYOUT_SETTINGS))

$(PART_DIR)/route/$(PART).odb: $(PART_DIR)/route/inputs.sha256
	$(call layout_stage,flow/detail_route.tcl,route)

$(PART_DIR)/eco/inputs.sha256: $(PART_DIR)/route/$(PART).odb FORCE
	$(call layout_stamp,$(LAYOUT_COMMON) $< flow/scan.tcl $(PART_FLOW)/eco.tcl $(CLOCK_SETTINGS) $(ROUTE_SETTINGS),$(LAYOUT_SETTINGS))

$(PART_DIR)/eco/$(PART).odb: $(PART_DIR)/eco/inputs.sha256
	$(call layout_stage,$(PART_FLOW)/eco.tcl,eco)

# The final stage takes the routed database, or the ECO's with FINAL_SOURCE=eco
FINAL_SOURCE ?= route
export FINAL_SOURCE

$(PART_DIR)/final/inputs.sha256: $(PART_DIR)/$(FINAL_SOURCE)/$(PART).odb FORCE
	$(call layout_stamp,$(LAYOUT_COMMON) $< flow/final.tcl $(CLOCK_SETTINGS) $(ROUTE_SETTINGS),$(LAYOUT_SETTINGS) $(FINAL_SOURCE))

$(PART_DIR)/final/$(PART).odb: $(PART_DIR)/final/inputs.sha256
	$(call layout_stage,flow/final.tcl,final)
	@test -s $(@D)/$(PART).def -a -s $(@D)/$(PART).v || { echo "final stage wrote no DEF or netlist"; exit 1; }

$(PART_DIR)/final/$(PART).gds: $(PART_DIR)/final/$(PART).odb flow/stream_gds.py
	$(PYTHON) flow/stream_gds.py --def $(PART_DIR)/final/$(PART).def --platform $(PLATFORM_DIR) \
	    --macros "$(MACRO_MASTERS)" --out $@ > $(PART_DIR)/final/gds.log 2>&1 || { tail -20 $(PART_DIR)/final/gds.log; exit 1; }

# Timing of a saved stage, one mode a session
$(PART_DIR)/%/modes.rpt: $(PART_DIR)/%/$(PART).odb flow/report_mode.tcl
	@for mode in $(MODES); do \
	    echo "layout $(PART) $* timing, mode $$mode"; \
	    mkdir -p $(PART_DIR)/$*/$$mode; \
	    BLOCK=$(PART) BUILD_DIR=$(PART_DIR) NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) STAGE=$* SIGNOFF_MODE=$$mode \
	        $(PNR_CMD) flow/report_mode.tcl > $(PART_DIR)/$*/$$mode/report.log 2>&1 \
	        || { tail -30 $(PART_DIR)/$*/$$mode/report.log; exit 1; }; \
	done
	cat $(foreach mode,$(MODES),$(PART_DIR)/$*/$(mode)/summary.rpt) > $@
	cat $@

# Views: the abstract, and one timing model a corner, each in a session of its own
$(PART_DIR)/views/inputs.sha256: $(PART_DIR)/final/$(PART).odb FORCE
	$(call layout_stamp,$(LAYOUT_COMMON) $< flow/views.tcl,$(LAYOUT_SETTINGS))

# $(call view_session,view): lef, or a corner
define view_session
	@echo "layout $(PART) view $(1)"
	BLOCK=$(PART) BUILD_DIR=$(PART_DIR) NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) VIEW=$(1) \
	    $(PNR_CMD) flow/views.tcl > $(@D)/view_$(1).log 2>&1 || { tail -30 $(@D)/view_$(1).log; exit 1; }
	@test -s $@ || { echo "no view written at $@"; exit 1; }
endef

$(PART_DIR)/views/$(PART).lef: $(PART_DIR)/views/inputs.sha256
	$(call view_session,lef)

.PRECIOUS: $(PART_DIR)/views/$(PART)_%.lib

$(PART_DIR)/views/$(PART)_%.lib: $(PART_DIR)/views/inputs.sha256
	$(call view_session,$*)

$(PART_DIR)/final/$(PART).lef: $(PART_DIR)/views/$(PART).lef
	cp $< $@

$(PART_DIR)/final/$(PART)_%.lib: $(PART_DIR)/views/$(PART)_%.lib
	cp $< $@

# Routed picture, from the final DEF
$(PART_DIR)/final/$(PART).png: $(PART_DIR)/final/$(PART).odb flow/picture.tcl
	rm -f $@
	BLOCK=$(PART) BUILD_DIR=$(PART_DIR) NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) STAGE=final PICTURE_WIDTH=1000 \
	    QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/picture.tcl \
	    > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@ || { tail -5 $(@D)/picture.log; echo "no picture written"; exit 1; }

cts-part: $(PART_DIR)/cts/$(PART).odb $(PART_DIR)/cts/modes.rpt
route-part: $(PART_DIR)/grt/modes.rpt $(PART_DIR)/route/$(PART).odb $(PART_DIR)/route/modes.rpt
final-part: $(PART_DIR)/final/$(PART).odb $(PART_DIR)/final/$(PART).gds $(PART_DIR)/final/$(PART).png
views-part: $(PART_DIR)/final/$(PART).lef $(foreach corner,$(VIEW_CORNERS),$(PART_DIR)/final/$(PART)_$(corner).lib)
eco-part: $(PART_DIR)/eco/$(PART).odb $(PART_DIR)/eco/modes.rpt

floorplan-part: $(PART_DIR)/floorplan/$(PART).odb

place-part: $(PART_DIR)/place/$(PART).def $(PART_DIR)/place/$(PART).png $(PART_DIR)/report.txt

# Own floorplan check, on the placed partition and on a bad case that it must
# reject: the placed DEF with one result pin moved to the wrong edge
FLOORPLAN_BAD := tests/cases/floorplan_bad/move_pin.sed
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --setup $(PART_FLOW)/setup.tcl

check-floorplan-part: $(PART_DIR)/place/$(PART).def
	$(FLOORPLAN_CHECK) --def $<
	@mkdir -p $(PART_DIR)/floorplan_bad
	sed -f $(FLOORPLAN_BAD) $< > $(PART_DIR)/floorplan_bad/$(PART).def
	@! cmp -s $< $(PART_DIR)/floorplan_bad/$(PART).def || { echo "$(FLOORPLAN_BAD) changed nothing"; exit 1; }
	@$(FLOORPLAN_CHECK) --def $(PART_DIR)/floorplan_bad/$(PART).def > $(PART_DIR)/floorplan_bad/check.txt 2>&1; status=$$?; \
	grep "^FAIL" $(PART_DIR)/floorplan_bad/check.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pins: .*det_valid: not on the east edge' $(PART_DIR)/floorplan_bad/check.txt \
	    && ! grep -q '^FAIL parse' $(PART_DIR)/floorplan_bad/check.txt; then \
	    echo "floorplan check rejects the bad case, as it must"; \
	else \
	    echo "floorplan check did not reject the bad case for its pin (exit $$status)"; exit 1; \
	fi

# The check alone, on the placed DEF as it stands. It makes nothing first, so
# that a sign-off fault can damage that DEF in a copy of the build.
run-floorplan-part:
	$(FLOORPLAN_CHECK) --def $(PART_DIR)/place/$(PART).def

ci-flow: $(PART_DIR)/place/$(PART).def check-floorplan-part
include scripts/checks.mk
include scripts/flat.mk
include scripts/handoff.mk
include scripts/clock_skew.mk
include scripts/formal.mk

# Whole sign-off from a clean checkout: both levels to GDS, then the sign-off
# command on the partition and after it on the top (whose levels check reads
# the partition's whole run), while the own checks run beside them, one after
# another at 3 or 4 threads. Every step runs. The target ends with one line a
# step and fails unless both levels end SIGNOFF PASS and every own check
# passed. SIGNOFF_FLAGS passes options to both sign-off runs, for example
# --record, and SIGNOFF_FLAGS_mdet_part or SIGNOFF_FLAGS_mdet_top to one.
SIGNOFF_STEPS := check-floorplan-part check-top-floorplan check-scan-part check-scan-top check-vt-part check-vt-top \
    check-reset-part check-reset-top check-clock-skew flat-timing budget-table instance-table flat-bad
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_$(PART) ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_$(TOP) ?= $(SIGNOFF_FLAGS)
SIGNOFF_JOBS_$(PART) ?= 10
SIGNOFF_JOBS_$(TOP) ?= 11
SIGNOFF_LOGS := build/logs/signoff

# What make signoff needs before it starts: a run name, the commands that
# its steps call and the platform. make signoff runs it first, and CI runs it
# as the README gives the command, with no settings.
SIGNOFF_COMMANDS = signoff $(GATESYN) $(PNR_EXE) $(EQCHECK) $(OPENROAD) verilator $(PYTHON) git

.PHONY: signoff signoff-ready signoff-levels signoff-checks
signoff-ready:
	@test -n "$(FLAT_RUN_NAME)" || { echo "make signoff needs a run name: FLAT_RUN_NAME is empty"; exit 1; }
	@for command in $(SIGNOFF_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "make signoff needs $$command, which is not on PATH"; exit 1; }; \
	done
	@test -d "$(PLATFORM_DIR)" || { echo "make signoff needs the platform folder $(PLATFORM_DIR)"; exit 1; }
	@echo "make signoff: ready, run $(FLAT_RUN_NAME)"

signoff:
	@$(MAKE) --no-print-directory signoff-ready
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.result
	@start=$$(date +%s); \
	{ $(MAKE) final-part views-part && $(MAKE) synth-top && $(MAKE) final-top; } > $(SIGNOFF_LOGS)/layout.log 2>&1 \
	    && echo "pass layout $$(( $$(date +%s) - start )) s" > $(SIGNOFF_LOGS)/layout.result \
	    || echo "FAIL layout $$(( $$(date +%s) - start )) s" > $(SIGNOFF_LOGS)/layout.result; \
	cat $(SIGNOFF_LOGS)/layout.result; \
	$(MAKE) --no-print-directory signoff-levels signoff-checks -j 2 -O
	@echo "== make signoff: one line a step"; cat $(SIGNOFF_LOGS)/*.result; \
	if grep -qv '^pass\|^SIGNOFF PASS' $(SIGNOFF_LOGS)/*.result; then \
	    echo "make signoff: not signed off (see the lines above)"; exit 1; fi; \
	echo "make signoff: both levels SIGNOFF PASS and every own check passed"

# One sign-off run a level, the top's after the partition's; the result line
# is the verdict, the last line of the command's output
signoff-levels: $(SIGNOFF_LOGS)/$(TOP).so
$(SIGNOFF_LOGS)/$(TOP).so: $(SIGNOFF_LOGS)/$(PART).so
$(SIGNOFF_LOGS)/%.so: FORCE
	@start=$$(date +%s); \
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) $(SIGNOFF_FLAGS_$*) > $(SIGNOFF_LOGS)/$*.log 2>&1; status=$$?; \
	verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(SIGNOFF_LOGS)/$*.log | tail -1); \
	echo "$${verdict:-no verdict} $* (exit $$status) $$(( $$(date +%s) - start )) s" > $(SIGNOFF_LOGS)/$*.result
	@cat $(SIGNOFF_LOGS)/$*.result

# The own checks one after another, each on the final layouts
signoff-checks:
	@for step in $(SIGNOFF_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) $$step SCAN_STAGE=final > $(SIGNOFF_LOGS)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	    echo "$$result $$step $$(( $$(date +%s) - start )) s" | tee $(SIGNOFF_LOGS)/$$step.result; \
	done
