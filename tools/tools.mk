# Tool commands and the synthesis and equivalence stages

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SIMULATOR ?= poppy
PNR_EXE ?= laypnr
THREADS ?= 4
PNR_CMD ?= $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS)
PNR_SETTINGS ?= tools/pnr_settings.tcl
export PNR_SETTINGS

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_DIR := build/synth
EQCHECK_DIR := build/eqcheck
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SUMMARY := tools/synth_summary.py
EQCHECK_TEMPLATE := tools/eqcheck_job.yaml.in
SLVT_LIMIT_PCT ?= 25

# Synthesis runs on a fixed number of threads for each level, whatever
# target asks for it, because the partition's layout targets set THREADS to
# eight for everything they depend on, and a stamp that followed THREADS
# would then start synthesis again from a plain make
SYNTH_THREADS_mdet_part := 8
SYNTH_THREADS_mdet_top := 4

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
PART_SOURCES ?= $(call design_files,mdet_part)
TOP_SOURCES ?= $(call design_files,mdet_top)
PACKAGE ?= rtl/mdet_pkg.sv

NLDM := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBRARIES := $(foreach flavour,LVT RVT SLVT, \
    $(NLDM)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    $(NLDM)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
    $(NLDM)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
    $(NLDM)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
    $(NLDM)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
    $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram7_64x256.lib

GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

.PHONY: synth-part synth-top synth-columns eqcheck-part eqcheck-placed equivalence-placed tools-versions
.DELETE_ON_ERROR:
.PRECIOUS: $(SYNTH_DIR)/%/sources.f $(SYNTH_DIR)/columns/%/mdet_pkg.sv $(SYNTH_DIR)/columns/%/mdet_part/inputs.sha256

# Content stamps
#
# A stage is redone when the content of its inputs changes, not their dates.
# The stamp holds a hash of the named files and settings and is rewritten
# only when that hash differs, so its date moves only with the content.
define content_stamp
	@mkdir -p $(@D)
	@test -n "$(strip $(1))" || { echo "no inputs for $@"; exit 1; }
	@for file in $(1); do test -r "$$file" || { echo "missing input $$file"; exit 1; }; done
	@{ for file in $(1); do echo "$$file"; cat "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# Partition and top
$(SYNTH_DIR)/mdet_part/inputs.sha256: FORCE
	$(call content_stamp,$(PART_SOURCES) $(SYNTH_SCRIPT) constraints/mdet_part.sdc,$(GATESYN_VERSION) $(SYNTH_THREADS_mdet_part) $(SLOW_LIBRARIES))

$(SYNTH_DIR)/mdet_top/inputs.sha256: FORCE
	$(call content_stamp,$(TOP_SOURCES) $(SYNTH_SCRIPT) constraints/mdet_top.sdc,$(GATESYN_VERSION) $(SYNTH_THREADS_mdet_top) $(SLOW_LIBRARIES))

$(SYNTH_DIR)/%/sources.f: $(SYNTH_DIR)/%/inputs.sha256
	printf '%s\n' $(if $(filter mdet_top,$*),$(TOP_SOURCES),$(PART_SOURCES)) > $@

# run_synthesis(top, sdc, black boxes)
define run_synthesis
	rm -rf $(@D)/stages
	GATESYN_CACHE=$(SYNTH_DIR)/liberty_cache $(GATESYN) $(SYNTH_SCRIPT) $(1) $(@D) $(2) $(@D)/sources.f $(SYNTH_THREADS_$(1)) $(3) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 $(SYNTH_SUMMARY) --limit-slvt $(SLVT_LIMIT_PCT) $(@D) > $(@D)/summary.txt || { cat $(@D)/summary.txt; rm -f $@; exit 1; }
	cat $(@D)/summary.txt
endef

$(SYNTH_DIR)/mdet_part/mdet_part.v: $(SYNTH_DIR)/mdet_part/inputs.sha256 $(SYNTH_DIR)/mdet_part/sources.f
	$(call run_synthesis,mdet_part,constraints/mdet_part.sdc)
	cp constraints/mdet_part.sdc $(@D)/mdet_part.sdc

$(SYNTH_DIR)/mdet_top/mdet_top.v: $(SYNTH_DIR)/mdet_top/inputs.sha256 $(SYNTH_DIR)/mdet_top/sources.f
	$(call run_synthesis,mdet_top,constraints/mdet_top.sdc,mdet_part)
	cp constraints/mdet_top.sdc $(@D)/mdet_top.sdc

synth-part: $(SYNTH_DIR)/mdet_part/mdet_part.v
synth-top: $(SYNTH_DIR)/mdet_top/mdet_top.v

# Column counts
#
# Each count gets a run-time copy of the package with MAC_COLUMNS replaced.
# The runs follow one another, so that no more than SYNTH_THREADS_mdet_part threads run.
COLUMN_COUNTS := 2 3 4
COLUMNS_DIR := $(SYNTH_DIR)/columns

$(COLUMNS_DIR)/%/mdet_pkg.sv: $(PACKAGE)
	@mkdir -p $(@D)
	sed -E 's/(parameter[[:space:]]+int[[:space:]]+MAC_COLUMNS[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' $< > $@.new
	grep -Eq 'parameter[[:space:]]+int[[:space:]]+MAC_COLUMNS[[:space:]]*=[[:space:]]*$*[[:space:]]*;' $@.new || { echo "MAC_COLUMNS not found in $<"; rm -f $@.new; exit 1; }
	mv $@.new $@

$(COLUMNS_DIR)/%/mdet_part/inputs.sha256: $(COLUMNS_DIR)/%/mdet_pkg.sv FORCE
	$(call content_stamp,$(COLUMNS_DIR)/$*/mdet_pkg.sv $(filter-out $(PACKAGE),$(PART_SOURCES)) $(SYNTH_SCRIPT) constraints/mdet_part.sdc,$(GATESYN_VERSION) $(SYNTH_THREADS_mdet_part) $(SLOW_LIBRARIES))

$(COLUMNS_DIR)/%/mdet_part/mdet_part.v: $(COLUMNS_DIR)/%/mdet_part/inputs.sha256
	printf '%s\n' $(patsubst $(PACKAGE),$(COLUMNS_DIR)/$*/mdet_pkg.sv,$(PART_SOURCES)) > $(@D)/sources.f
	$(call run_synthesis,mdet_part,constraints/mdet_part.sdc)

$(COLUMNS_DIR)/3/mdet_part/mdet_part.v: | $(COLUMNS_DIR)/2/mdet_part/mdet_part.v
$(COLUMNS_DIR)/4/mdet_part/mdet_part.v: | $(COLUMNS_DIR)/3/mdet_part/mdet_part.v

$(COLUMNS_DIR)/summary.txt: $(foreach count,$(COLUMN_COUNTS),$(COLUMNS_DIR)/$(count)/mdet_part/mdet_part.v)
	python3 $(SYNTH_SUMMARY) --table $(foreach count,$(COLUMN_COUNTS),$(COLUMNS_DIR)/$(count)/mdet_part) > $@
	cat $@

synth-columns: $(COLUMNS_DIR)/summary.txt

# Equivalence
#
# eqcheck refuses inputs in its working folder and paths through links, so
# each job runs in the real folder with its inputs one folder below. Only
# exit 0 passes.
EQCHECK_BUDGET_S ?= 3600

# job_file(top, constants)
define job_file
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBRARIES),'$(lib)',)|" -e 's|,\]|]|' \
	    -e 's|@HINTS@|in/stages|' -e 's|@CONSTANTS@|$(2)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' \
	    -e 's|@THREADS@|$(THREADS)|' $(EQCHECK_TEMPLATE) > $(@D)/job.yaml
endef

define run_eqcheck
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    tail -3 eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "equivalence of $(1) failed (exit $$status)"; exit 1; fi
	grep 'Verdict: EQUIVALENT' $(@D)/eqcheck.out > $@
endef

$(EQCHECK_DIR)/mdet_part/in/ref.v: $(SYNTH_DIR)/mdet_part/inputs.sha256 $(SYNTH_DIR)/mdet_part/sources.f
	@mkdir -p $(@D)
	$(GATESYN) ref --top mdet_part $(addprefix --lib ,$(SLOW_LIBRARIES)) --findings $(@D)/findings.txt \
	    -o $@ -f $(SYNTH_DIR)/mdet_part/sources.f > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }

$(EQCHECK_DIR)/mdet_part/inputs.sha256: $(SYNTH_DIR)/mdet_part/mdet_part.v $(EQCHECK_DIR)/mdet_part/in/ref.v FORCE
	$(call content_stamp,$(SYNTH_DIR)/mdet_part/mdet_part.v $(EQCHECK_DIR)/mdet_part/in/ref.v $(EQCHECK_TEMPLATE),$(EQCHECK_VERSION) $(THREADS) $(EQCHECK_BUDGET_S))

$(EQCHECK_DIR)/mdet_part/passed: $(EQCHECK_DIR)/mdet_part/inputs.sha256
	rm -rf $(@D)/in/stages $(@D)/in/netlist.v $@
	cp $(SYNTH_DIR)/mdet_part/mdet_part.v $(@D)/in/netlist.v
	cp -r $(SYNTH_DIR)/mdet_part/stages $(@D)/in/stages
	$(call job_file,mdet_part,{})
	$(call run_eqcheck,mdet_part)

eqcheck-part: $(EQCHECK_DIR)/mdet_part/passed

# The placed partition has its chains stitched. Function mode holds scan_en
# at 0, and scan_out leaves both the reference and a copy of the netlist.
PLACED_NETLIST ?=

$(EQCHECK_DIR)/mdet_part_placed/in/ref.v: $(SYNTH_DIR)/mdet_part/inputs.sha256 $(SYNTH_DIR)/mdet_part/sources.f
	@mkdir -p $(@D)
	$(GATESYN) ref --top mdet_part $(addprefix --lib ,$(SLOW_LIBRARIES)) --remove-port scan_out \
	    --findings $(@D)/findings.txt -o $@ -f $(SYNTH_DIR)/mdet_part/sources.f > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }

$(EQCHECK_DIR)/mdet_part_placed/inputs.sha256: $(SYNTH_DIR)/mdet_part/mdet_part.v $(EQCHECK_DIR)/mdet_part_placed/in/ref.v FORCE
	@test -n "$(PLACED_NETLIST)" || { echo "PLACED_NETLIST names no netlist"; exit 1; }
	$(call content_stamp,$(PLACED_NETLIST) $(EQCHECK_DIR)/mdet_part_placed/in/ref.v $(EQCHECK_TEMPLATE) tools/drop_ports.py,$(EQCHECK_VERSION) $(THREADS) $(EQCHECK_BUDGET_S))

$(EQCHECK_DIR)/mdet_part_placed/passed: $(EQCHECK_DIR)/mdet_part_placed/inputs.sha256
	rm -rf $(@D)/in/stages $(@D)/in/netlist.v $@
	python3 tools/drop_ports.py --top mdet_part --port scan_out $(PLACED_NETLIST) > $(@D)/in/netlist.v
	cp -r $(SYNTH_DIR)/mdet_part/stages $(@D)/in/stages
	$(call job_file,mdet_part,{scan_en: 0})
	$(call run_eqcheck,placed mdet_part)

eqcheck-placed: $(EQCHECK_DIR)/mdet_part_placed/passed

# The same under a name that does not tie the callers to the tool
equivalence-placed: eqcheck-placed

tools-versions:
	@echo "$(GATESYN_VERSION)"
	@echo "$(EQCHECK_VERSION)"
	@$(PNR_EXE) --version
	@$(SIMULATOR) --version
