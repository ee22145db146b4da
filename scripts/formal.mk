# Proofs for the surviving faults of the mutation check
#
# Each proof must end PASS. Each bad case must end FAIL on its named assertion,
# with a counterexample from reset. Any other end (UNKNOWN, TIMEOUT, ERROR)
# fails the target. Proofs run one after another, two solver processes each.

FORMAL_DIR := build/formal
FORMAL_CASES := tests/formal
FORMAL_JOBS := 2
SBY ?= sby

# folder:task
MUTANT_PROOFS := recip_mask:width recip_mask:mask column_take:proof sinr_write:proof

# folder:task:assertion
MUTANT_BAD_CASES := recip_mask:bad_width:width_listed recip_mask:bad_mask:quotient_equal \
    column_take:bad:b_free_at_column_take sinr_write:bad_port:ports_equal \
    sinr_write:bad_invariant:sinr_every_state

# $(call run_sby,folder,task): the run's exit status ends up in $$status, its
# result in $$result and its run time in $$seconds
define run_sby
	work=$(CURDIR)/$(FORMAL_DIR)/$(1)_$(2); \
	( cd $(FORMAL_CASES)/$(1) && $(SBY) -f -j $(FORMAL_JOBS) --prefix $(CURDIR)/$(FORMAL_DIR)/$(1) $(1).sby $(2) ) > $$work.log 2>&1; \
	status=$$?; \
	read -r result code seconds < $$work/status 2>/dev/null || { result=NONE; seconds=?; }
endef

.PHONY: prove-mutants

prove-mutants:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
	for entry in $(MUTANT_PROOFS); do \
	    folder=$${entry%%:*}; task=$${entry#*:}; \
	    $(call run_sby,$${folder},$${task}); \
	    if [ $$status -eq 0 ] && [ "$$result" = PASS ]; then \
	        echo "proof $$folder $$task: PASS in $$seconds s"; \
	    else \
	        echo "proof $$folder $$task: $$result (exit $$status), see $$work.log"; failed=1; \
	    fi; \
	done; \
	for entry in $(MUTANT_BAD_CASES); do \
	    folder=$${entry%%:*}; rest=$${entry#*:}; task=$${rest%%:*}; assertion=$${rest#*:}; \
	    $(call run_sby,$${folder},$${task}); \
	    if [ $$status -eq 2 ] && [ "$$result" = FAIL ] \
	        && grep -A1 -F "counterexample trace [basecase]" $$work.log \
	            | grep -Eq "summary: +failed assertion [^ ]*[.]$$assertion at "; then \
	        echo "bad case $$folder $$task: FAIL on $$assertion in $$seconds s, as it must"; \
	    else \
	        echo "bad case $$folder $$task: $$result (exit $$status) and not a failure of $$assertion, see $$work.log"; failed=1; \
	    fi; \
	done; \
	exit $$failed
