# Clock check, hand-off views and sign-off

FINAL_LAYOUT = $(BUILD)/final/$(BLOCK).def
FINAL_NETLIST = $(BUILD)/final/$(BLOCK).v
SIGNOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SIGNOFF_MODES = func shift

.PHONY: check-clocks handoff views-commit own-checks signoff-run signoff

# Check clock arrival at the port registers and SRAMs, and clock-tree slew, in one session per mode and corner
CLOCK_LAYOUT ?= $(FINAL_LAYOUT)

check-clocks:
	@mkdir -p $(BUILD)/logs
	@passed=0; failed=0; \
	for mode in $(SIGNOFF_MODES); do \
	    for corner in $(SIGNOFF_CORNERS); do \
	        if CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(CLOCK_LAYOUT) $(call layout,scripts/check_clocks.tcl) \
	            2>&1 | tee $(BUILD)/logs/check_clocks_$${mode}_$$corner.log; then \
	            passed=$$((passed + 1)); \
	        else \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	echo "check-clocks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Write the hand-off views of the final layout, each timing view in a session of its own
HANDOFF_LAYOUT ?= $(FINAL_LAYOUT)
HANDOFF_DIR = $(BUILD)/handoff
handoff_session = HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) $(1) $(call layout,flow/handoff.tcl)

handoff:
	rm -rf $(HANDOFF_DIR)
	$(call logged,$(call handoff_session),handoff)
	$(call logged,$(call handoff_session,HANDOFF_CORNER=ss_100C_1v60),handoff_ss_100C_1v60)
	$(call logged,$(call handoff_session,HANDOFF_CORNER=tt_025C_1v80),handoff_tt_025C_1v80)
	$(call logged,$(call handoff_session,HANDOFF_CORNER=ff_n40C_1v95),handoff_ff_n40C_1v95)
	@ls -l $(HANDOFF_DIR)

# Copy the abstract and the timing views just built into views/, where they are committed
HANDOFF_VIEWS = $(BLOCK).lef $(foreach corner,$(SIGNOFF_CORNERS),$(BLOCK)_$(corner).lib)

views-commit:
	@for view in $(HANDOFF_VIEWS); do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "views-commit: $(HANDOFF_DIR)/$$view is missing, run make handoff first"; exit 1; }; \
	done
	mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) views/
	@git status --short views

include scripts/views.mk

# Run the project's own checks on the final layout and netlist, each one also after a failure
OWN_CHECKS = reset-xcheck scan-shift check-clocks check-floorplan check-views
OWN_RESULT = $(BUILD)/logs/own_checks.txt

own-checks:
	@mkdir -p $(BUILD)/logs
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "own-checks: $$check"; \
	    if CHECK_NETLIST=$(FINAL_NETLIST) CHECK_LAYOUT=$(FINAL_LAYOUT) CLOCK_LAYOUT=$(FINAL_LAYOUT) \
	        $(MAKE) --no-print-directory $$check; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "own-checks: $$check failed"; \
	    fi; \
	done; \
	echo "$$passed $$failed" > $(OWN_RESULT); \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run the whole sign-off and keep its exit code for the verdict; SIGNOFF_ARGS=--record records it
SIGNOFF_LOG = $(BUILD)/logs/signoff_run.log
SIGNOFF_ARGS ?=

signoff-run:
	@mkdir -p $(BUILD)/logs
	@status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG) || status=$$?; \
	echo $$status > $(SIGNOFF_LOG).status

# Rebuild the final layout and its hand-off views, sign it off and run the own checks. A failed own
# check fails the target, and otherwise it ends with the sign-off command's exit code.
SIGNOFF_FLOW ?= final handoff

signoff:
	rm -f $(SIGNOFF_LOG) $(SIGNOFF_LOG).status $(OWN_RESULT)
	$(MAKE) --no-print-directory $(SIGNOFF_FLOW)
	$(MAKE) --no-print-directory signoff-run
	-$(MAKE) --no-print-directory own-checks
	@verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' $(SIGNOFF_LOG) | tail -n 1); \
	status=$$(cat $(SIGNOFF_LOG).status); \
	read passed failed < $(OWN_RESULT) || { passed=0; failed=$(words $(OWN_CHECKS)); }; \
	if [ -z "$$verdict" ]; then verdict="without a verdict (exit $$status)"; [ $$status -ne 0 ] || status=1; fi; \
	echo "make signoff: SIGNOFF $$verdict, own checks $$passed passed, $$failed failed"; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	exit $$status
