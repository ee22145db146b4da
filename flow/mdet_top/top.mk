# Top layout

TOP := mdet_top
TOP_DIR := build/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_NETLIST ?= build/synth/$(TOP)/$(TOP).v
TOP_SDC ?= constraints/$(TOP).sdc
TOP_THREADS := 4

# Every layout tool of the top runs on exactly four threads. TOP_CPUS (a
# taskset list, such as 8-11) pins them to those cores.
$(TOP_DIR)/%: override THREADS := $(TOP_THREADS)
TOP_CPUS ?=
TOP_PIN := $(if $(TOP_CPUS),taskset -c $(TOP_CPUS))

# The routed partition's abstract and timing views. The top is timed
# against the views at SS and FF.
PART_VIEWS ?= build/mdet_part/final
PART_LEF ?= $(PART_VIEWS)/mdet_part.lef
PART_LIBS := $(foreach corner,SS FF,$(PART_VIEWS)/mdet_part_$(corner).lib)

TOP_COMMON := flow/common.tcl flow/extract.tcl flow/scan.tcl $(addprefix $(TOP_FLOW)/,setup.tcl procs.tcl) $(TOP_NETLIST) $(TOP_SDC) \
    $(PART_LEF) $(PART_LIBS) $(PNR_SETTINGS)
TOP_SETTINGS := $(PNR_CMD) $(OPENROAD) $(PLATFORM_DIR) $(TOP_THREADS)

.PHONY: floorplan-top place-top check-top-floorplan run-top-floorplan cts-top route-top final-top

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
	BLOCK=$(TOP) BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) PART_LEF=$(PART_LEF) PART_VIEWS=$(PART_VIEWS) \
	    $(TOP_PIN) $(PNR_CMD) $(1) > $(@D)/$(2).log 2>&1 || { tail -30 $(@D)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
endef

$(TOP_DIR)/floorplan/inputs.sha256: FORCE
	$(call top_stamp,$(TOP_COMMON) $(addprefix $(TOP_FLOW)/,floorplan.tcl partitions.tcl power.tcl pins.tcl),$(TOP_SETTINGS))

# The sign-off configuration includes a committed copy of the bump feed
# points, so that it reads before any layout exists. The floorplan stage
# fails while that copy differs from what it wrote.
TOP_POWER_SOURCES := signoff/mdet_top_power.toml

$(TOP_DIR)/floorplan/$(TOP).odb: $(TOP_DIR)/floorplan/inputs.sha256
	$(call top_stage,$(TOP_FLOW)/floorplan.tcl,floorplan)
	@cmp -s $(@D)/power_sources.toml $(TOP_POWER_SOURCES) \
	    || { echo "$(TOP_POWER_SOURCES) differs from $(@D)/power_sources.toml: copy it over"; rm -f $@; exit 1; }

# Scan twins after the floorplan, and the chains stitched by location after
# global placement
$(TOP_DIR)/scan/inputs.sha256: $(TOP_DIR)/floorplan/$(TOP).odb FORCE
	$(call top_stamp,$(TOP_COMMON) $< $(TOP_FLOW)/scan_swap.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/scan/$(TOP).odb: $(TOP_DIR)/scan/inputs.sha256
	$(call top_stage,$(TOP_FLOW)/scan_swap.tcl,scan)

$(TOP_DIR)/place/inputs.sha256: $(TOP_DIR)/scan/$(TOP).odb FORCE
	$(call top_stamp,$(TOP_COMMON) $< $(addprefix $(TOP_FLOW)/,place.tcl scan_stitch.tcl),$(TOP_SETTINGS))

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

# The check alone, on the placed DEF as it stands, for the sign-off fault
run-top-floorplan:
	$(TOP_CHECK) --def $(TOP_DIR)/place/$(TOP).def

# Clock tree, routing and the final layout
#
# Each stage starts from the database of the one before it. The function and
# shift reports time a saved stage again, one mode a session.
TOP_CLOCK := $(TOP_FLOW)/clock.tcl
TOP_ROUTE := $(TOP_FLOW)/route.tcl
TOP_MODES := func shift
PART_GDS ?= build/mdet_part/final/mdet_part.gds

$(TOP_DIR)/cts/inputs.sha256: $(TOP_DIR)/place/$(TOP).def FORCE
	$(call top_stamp,$(TOP_COMMON) $(TOP_DIR)/place/$(TOP).odb $(TOP_FLOW)/clock_tree.tcl $(TOP_CLOCK),$(TOP_SETTINGS))

$(TOP_DIR)/cts/$(TOP).odb: $(TOP_DIR)/cts/inputs.sha256
	$(call top_stage,$(TOP_FLOW)/clock_tree.tcl,cts)

$(TOP_DIR)/grt/inputs.sha256: $(TOP_DIR)/cts/$(TOP).odb FORCE
	$(call top_stamp,$(TOP_COMMON) $< $(TOP_FLOW)/global_route.tcl $(TOP_CLOCK) $(TOP_ROUTE),$(TOP_SETTINGS))

$(TOP_DIR)/grt/$(TOP).odb: $(TOP_DIR)/grt/inputs.sha256
	$(call top_stage,$(TOP_FLOW)/global_route.tcl,grt)
	@sed -n '/Final congestion report/,/^Total/p' $(@D)/grt.log > $(@D)/overflow.rpt
	@grep -q '^Total' $(@D)/overflow.rpt || { echo "no congestion table in $(@D)/grt.log"; rm -f $@; exit 1; }
	@cat $(@D)/overflow.rpt
	@awk '/GRT-9010/ { note = $$0 } /GRT-0096/ { last = note; note = "" } END { print last }' $(@D)/grt.log >> $(@D)/overflow.rpt
	@awk '/^Total/ { total = $$NF } /GRT-9010.*all have free tracks/ { spare = 1 } \
	    END { exit total != 0 && !spare }' $(@D)/overflow.rpt \
	    || { echo "global route ends with overflow beyond the reserved tracks"; rm -f $@; exit 1; }

$(TOP_DIR)/route/inputs.sha256: $(TOP_DIR)/grt/$(TOP).odb FORCE
	$(call top_stamp,$(TOP_COMMON) $< $(TOP_FLOW)/detail_route.tcl $(TOP_CLOCK) $(TOP_ROUTE),$(TOP_SETTINGS))

$(TOP_DIR)/route/$(TOP).odb: $(TOP_DIR)/route/inputs.sha256
	$(call top_stage,$(TOP_FLOW)/detail_route.tcl,route)

# Hold and the last setup misses are repaired on the routed top
$(TOP_DIR)/eco/inputs.sha256: $(TOP_DIR)/route/$(TOP).odb FORCE
	$(call top_stamp,$(TOP_COMMON) $< $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/zone_arrivals.tcl $(TOP_CLOCK) $(TOP_ROUTE),$(TOP_SETTINGS))

# Three rounds, a session each: each later round mends what the round
# before cost with its new cells and wires. On the routed top the second
# round took setup at SS from -26.1 to -16.5 ps and the third to -7.2 ps.
# The first round pads the zones against both corners, and reads the
# arrivals at FF from a session with that corner alone
$(TOP_DIR)/eco1/arrivals_FF.tcl: export ECO_FROM := route
$(TOP_DIR)/eco1/arrivals_FF.tcl: export ECO_TO := eco1
$(TOP_DIR)/eco1/arrivals_FF.tcl: $(TOP_DIR)/eco/inputs.sha256
	$(call top_stage,$(TOP_FLOW)/zone_arrivals.tcl,arrivals)

$(TOP_DIR)/eco1/$(TOP).odb: export ECO_FROM := route
$(TOP_DIR)/eco1/$(TOP).odb: export ECO_TO := eco1
$(TOP_DIR)/eco1/$(TOP).odb: $(TOP_DIR)/eco1/arrivals_FF.tcl
	$(call top_stage,$(TOP_FLOW)/eco.tcl,eco)

$(TOP_DIR)/eco2/$(TOP).odb: export ECO_FROM := eco1
$(TOP_DIR)/eco2/$(TOP).odb: export ECO_TO := eco2
$(TOP_DIR)/eco2/$(TOP).odb: $(TOP_DIR)/eco1/$(TOP).odb
	$(call top_stage,$(TOP_FLOW)/eco.tcl,eco)

$(TOP_DIR)/eco/$(TOP).odb: export ECO_FROM := eco2
$(TOP_DIR)/eco/$(TOP).odb: export ECO_TO := eco
$(TOP_DIR)/eco/$(TOP).odb: $(TOP_DIR)/eco2/$(TOP).odb
	$(call top_stage,$(TOP_FLOW)/eco.tcl,eco)

$(TOP_DIR)/final/inputs.sha256: $(TOP_DIR)/eco/$(TOP).odb FORCE
	$(call top_stamp,$(TOP_COMMON) $< $(TOP_FLOW)/final.tcl $(TOP_CLOCK) $(TOP_ROUTE),$(TOP_SETTINGS))

$(TOP_DIR)/final/$(TOP).odb: $(TOP_DIR)/final/inputs.sha256
	$(call top_stage,$(TOP_FLOW)/final.tcl,final)
	@test -s $(@D)/$(TOP).def -a -s $(@D)/$(TOP).v -a -s $(@D)/$(TOP).spef || { echo "final stage wrote no DEF, netlist or SPEF"; exit 1; }

# The partitions' own GDS takes the place of their abstracts
$(TOP_DIR)/final/$(TOP).gds: $(TOP_DIR)/final/$(TOP).odb $(TOP_FLOW)/stream_gds.py $(PART_GDS) $(PART_LEF)
	$(TOP_PIN) $(PYTHON) $(TOP_FLOW)/stream_gds.py --def $(TOP_DIR)/final/$(TOP).def --platform $(PLATFORM_DIR) \
	    --part-lef $(PART_LEF) --part-gds $(PART_GDS) --out $@ > $(TOP_DIR)/final/gds.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/final/gds.log; exit 1; }
	@cat $(TOP_DIR)/final/gds.log

$(TOP_DIR)/final/$(TOP).png: $(TOP_DIR)/final/$(TOP).odb $(TOP_FLOW)/picture.tcl
	rm -f $@
	BLOCK=$(TOP) BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) PART_LEF=$(PART_LEF) STAGE=final \
	    QT_QPA_PLATFORM=offscreen timeout 900 $(TOP_PIN) $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_THREADS) \
	    $(TOP_FLOW)/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@ || { tail -5 $(@D)/picture.log; echo "no picture written"; exit 1; }

# Timing of a saved stage, one mode a session
$(TOP_DIR)/%/modes.rpt: $(TOP_DIR)/%/$(TOP).odb $(TOP_FLOW)/report_mode.tcl
	@for mode in $(TOP_MODES); do \
	    echo "layout $(TOP) $* timing, mode $$mode"; \
	    mkdir -p $(TOP_DIR)/$*/$$mode; \
	    BLOCK=$(TOP) BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) PART_LEF=$(PART_LEF) PART_VIEWS=$(PART_VIEWS) \
	        STAGE=$* SIGNOFF_MODE=$$mode $(TOP_PIN) $(PNR_CMD) $(TOP_FLOW)/report_mode.tcl \
	        > $(TOP_DIR)/$*/$$mode/report.log 2>&1 || { tail -30 $(TOP_DIR)/$*/$$mode/report.log; exit 1; }; \
	done
	cat $(foreach mode,$(TOP_MODES),$(TOP_DIR)/$*/$(mode)/summary.rpt) > $@
	cat $@

# Figures of the routed top
TOP_ROUTED_STAGES := floorplan scan place cts grt route eco final

$(TOP_DIR)/final/report.txt: $(TOP_DIR)/final/modes.rpt $(TOP_DIR)/grt/modes.rpt $(TOP_DIR)/cts/modes.rpt \
    $(TOP_DIR)/final/$(TOP).gds $(TOP_DIR)/final/$(TOP).png
	{ echo "Setup and hold by stage, mode and corner (ps)"; \
	  cat $(TOP_DIR)/cts/modes.rpt $(TOP_DIR)/grt/modes.rpt $(TOP_DIR)/final/modes.rpt; \
	  echo; echo "Global route"; cat $(TOP_DIR)/grt/overflow.rpt; \
	  echo; echo "ECO"; cat $(TOP_DIR)/eco1/summary.rpt $(TOP_DIR)/eco2/summary.rpt $(TOP_DIR)/eco/summary.rpt; \
	  echo; echo "Scan chains"; sed -n '1,/^$$/p' $(TOP_DIR)/stitch/chains.rpt; \
	  echo "Spine paths at the partitions, final"; \
	  cat $(foreach mode,$(TOP_MODES),$(TOP_DIR)/final/$(mode)/partition_paths.rpt); \
	  echo "Final utilization"; cat $(TOP_DIR)/final/utilization.rpt; \
	  echo; echo "Run time"; cat $(addsuffix /runtime.txt,$(addprefix $(TOP_DIR)/,$(TOP_ROUTED_STAGES))); } > $@
	cat $@

cts-top: $(TOP_DIR)/cts/$(TOP).odb $(TOP_DIR)/cts/modes.rpt

route-top: $(TOP_DIR)/grt/$(TOP).odb $(TOP_DIR)/grt/modes.rpt $(TOP_DIR)/route/$(TOP).odb

final-top: $(TOP_DIR)/final/$(TOP).odb $(TOP_DIR)/final/$(TOP).gds $(TOP_DIR)/final/$(TOP).png $(TOP_DIR)/final/report.txt
