# Own check: clock skew between each partition instance and the spine
# registers that exchange data with it, on the final top at SS and FF
#
# The bound (CLOCK_SKEW_BOUND_PS, in ps) comes from the top design document
# and has no default. The bad case puts a 100 kohm resistor ahead of every
# partition's clock pin in a copy of the top's SPEF.

CLOCK_SKEW_DIR := $(CHECKS_DIR)/clock_skew
CLOCK_SKEW_THREADS := 2
CLOCK_SKEW_CORNERS := SS FF
CLOCK_SKEW_BOUND_PS ?= 47
CLOCK_SKEW_NETLIST ?= $(TOP_DIR)/final/$(TOP).v
CLOCK_SKEW_SPEF ?= $(TOP_DIR)/final/$(TOP).spef
CLOCK_SKEW_SDC ?= $(TOP_SDC)
CLOCK_SKEW_BAD := $(CHECK_CASES)/slow_part_clock.sed
CLOCK_SKEW_CMD = $(PNR_EXE) -exit -no_init -no_splash -threads $(CLOCK_SKEW_THREADS) scripts/check_clock_skew.tcl

.PHONY: check-clock-skew run-clock-skew

# $(call clock_skew_session,corner,SPEF,output folder): one corner a session
define clock_skew_session
	SKEW_CORNER=$(1) SS_LIBRARIES="$(SLOW_LIBRARIES)" FF_LIBRARIES="$(subst _SS_,_FF_,$(SLOW_LIBRARIES))" PART_VIEW=$(PART_VIEWS)/$(PART)_$(1).lib \
	    TOP_NETLIST=$(CLOCK_SKEW_NETLIST) TOP_SPEF=$(2) SDC=$(CLOCK_SKEW_SDC) SKEW_BOUND_PS=$(CLOCK_SKEW_BOUND_PS) \
	    SKEW_DIR=$(3) SIGNOFF_MODE=func $(CLOCK_SKEW_CMD) > $(3)/$(1).log 2>&1
endef

# Both cases run at both corners, and the target fails at the end if the
# good case missed or the bad case was not rejected
check-clock-skew: $(CLOCK_SKEW_NETLIST) $(CLOCK_SKEW_SPEF) scripts/check_clock_skew.tcl $(CLOCK_SKEW_BAD)
	@test -n "$(CLOCK_SKEW_BOUND_PS)" || { echo "CLOCK_SKEW_BOUND_PS is not set: give the bound of the top design document"; exit 1; }
	@rm -rf $(CLOCK_SKEW_DIR) && mkdir -p $(CLOCK_SKEW_DIR)/good $(CLOCK_SKEW_DIR)/bad
	sed -f $(CLOCK_SKEW_BAD) $(CLOCK_SKEW_SPEF) > $(CLOCK_SKEW_DIR)/bad/$(TOP).spef
	@! cmp -s $(CLOCK_SKEW_SPEF) $(CLOCK_SKEW_DIR)/bad/$(TOP).spef || { echo "$(CLOCK_SKEW_BAD) changed nothing"; exit 1; }
	@failed=""; \
	for corner in $(CLOCK_SKEW_CORNERS); do \
	    echo "clock skew at $$corner, final top"; start=$$(date +%s); \
	    $(call clock_skew_session,$${corner},$(CLOCK_SKEW_SPEF),$(CLOCK_SKEW_DIR)/good); status=$$?; \
	    echo "good $$corner $$(( $$(date +%s) - start )) s" >> $(CLOCK_SKEW_DIR)/runtime.txt; \
	    grep '^FAIL\|^PASS' $(CLOCK_SKEW_DIR)/good/$$corner.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS clock skew $$corner:" $(CLOCK_SKEW_DIR)/good/$$corner.log \
	        || [ ! -s $(CLOCK_SKEW_DIR)/good/$$corner/summary.rpt ]; then failed="$$failed good-$$corner"; fi; \
	done; \
	for corner in $(CLOCK_SKEW_CORNERS); do \
	    echo "clock skew at $$corner, bad case"; start=$$(date +%s); \
	    $(call clock_skew_session,$${corner},$(CLOCK_SKEW_DIR)/bad/$(TOP).spef,$(CLOCK_SKEW_DIR)/bad); status=$$?; \
	    echo "bad $$corner $$(( $$(date +%s) - start )) s" >> $(CLOCK_SKEW_DIR)/runtime.txt; \
	    grep '^FAIL' $(CLOCK_SKEW_DIR)/bad/$$corner.log; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL u_part0 $$corner: .* before the instance" $(CLOCK_SKEW_DIR)/bad/$$corner.log \
	        && ! grep -q 'could not run' $(CLOCK_SKEW_DIR)/bad/$$corner.log; then \
	        echo "clock skew check rejects its bad case at $$corner, as it must"; \
	    else \
	        echo "clock skew check did not reject its bad case at $$corner (exit $$status)"; failed="$$failed bad-$$corner"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "clock skew check failed:$$failed"; exit 1; fi

# The check alone at both corners, on the final top as it stands. It makes
# nothing first, so that a sign-off fault can damage the SPEF in a copy of
# the build.
run-clock-skew:
	@test -n "$(CLOCK_SKEW_BOUND_PS)" || { echo "CLOCK_SKEW_BOUND_PS is not set: give the bound of the top design document"; exit 1; }
	@mkdir -p $(CLOCK_SKEW_DIR)/run
	@status=0; \
	for corner in $(CLOCK_SKEW_CORNERS); do \
	    $(call clock_skew_session,$${corner},$(CLOCK_SKEW_SPEF),$(CLOCK_SKEW_DIR)/run) || status=1; \
	    grep '^FAIL\|^PASS' $(CLOCK_SKEW_DIR)/run/$$corner.log; \
	done; \
	exit $$status
