# Clock check, hand-off views and sign-off

FINAL_LAYOUT = $(BUILD)/final/$(BLOCK).def
FINAL_NETLIST = $(BUILD)/final/$(BLOCK).v
SIGNOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SIGNOFF_MODES = func func_100mhz shift

.PHONY: check-clocks handoff views-commit own-checks signoff-run signoff

# Check clock arrival at the port registers and SRAMs, and clock-tree slew, in one session per mode and corner;
# the functional mode is checked with each grade's constraints
CLOCK_LAYOUT ?= $(FINAL_LAYOUT)

CLOCK_SPEF ?=
CLOCK_LOG_TAG ?= check_clocks

check-clocks:
	@mkdir -p $(BUILD)/logs
	@passed=0; failed=0; \
	for mode in $(SIGNOFF_MODES); do \
	    for corner in $(SIGNOFF_CORNERS); do \
	        if CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_SPEF=$(CLOCK_SPEF) \
	            $(call layout,scripts/check_clocks.tcl) 2>&1 | tee $(BUILD)/logs/$(CLOCK_LOG_TAG)_$${mode}_$$corner.log; then \
	            passed=$$((passed + 1)); \
	        else \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	echo "check-clocks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The same clock check on sign-off's own extraction of the layout, which reads some clock wires
# slower than the flow's extraction does; sign-off's slew check holds clock pins only to the
# Liberty and general limits, so this is the check of the SDC's clock-path limit on its parasitics.
# It reads the parasitics of the last whole sign-off run of the 80 MHz grade, and fails without them.
SIGNOFF_PARASITICS ?= build/signoff/$(BLOCK)/parasitics

.PHONY: check-clocks-signoff-extraction

check-clocks-signoff-extraction:
	@for corner in $(SIGNOFF_CORNERS); do \
	    test -s $(SIGNOFF_PARASITICS)/$$corner.spef || \
	        { echo "check-clocks-signoff-extraction: cannot run, $(SIGNOFF_PARASITICS)/$$corner.spef is missing"; exit 1; }; \
	done
	$(MAKE) --no-print-directory check-clocks CLOCK_SPEF=$(SIGNOFF_PARASITICS)/CORNER.spef CLOCK_LOG_TAG=check_clocks_signoff

# Compare the clock pins' slew at ss on the flow's extraction with that on sign-off's, for the final
# layout, after a whole sign-off run of the 80 MHz grade
CLOCK_COMPARE_DIR = $(BUILD)/reports/clock_extraction

.PHONY: compare-clock-extraction

compare-clock-extraction:
	@test -s $(SIGNOFF_PARASITICS)/ss_100C_1v60.spef || \
	    { echo "compare-clock-extraction: cannot run, $(SIGNOFF_PARASITICS)/ss_100C_1v60.spef is missing"; exit 1; }
	@mkdir -p $(CLOCK_COMPARE_DIR)
	CLOCK_LAYOUT=$(FINAL)/$(BLOCK).odb CLOCK_SPEF=$(FINAL)/$(BLOCK)_ss_100C_1v60.spef CLOCK_PINS_OUT=$(CLOCK_COMPARE_DIR)/flow.txt \
	    $(call layout,scripts/clock_pin_slews.tcl)
	CLOCK_LAYOUT=$(FINAL)/$(BLOCK).odb CLOCK_SPEF=$(SIGNOFF_PARASITICS)/ss_100C_1v60.spef CLOCK_PINS_OUT=$(CLOCK_COMPARE_DIR)/signoff.txt \
	    $(call layout,scripts/clock_pin_slews.tcl)
	python3 scripts/compare_clock_slews.py $(CLOCK_COMPARE_DIR)/flow.txt $(CLOCK_COMPARE_DIR)/signoff.txt \
	    --source "the layout of commit $$(git rev-parse --short HEAD)" | tee $(CLOCK_COMPARE_DIR)/comparison.txt

# Measure the core clock after every layout stage at the slow corner, on a global-route estimate and,
# where the flow extracted the wires, on the extracted parasitics too
CLOCK_STAGES_TABLE ?= $(BUILD)/reports/clock_stages.rst

.PHONY: clock-stages

clock-stages: $(FINAL)/$(BLOCK).odb
	@mkdir -p $(dir $(CLOCK_STAGES_TABLE))
	$(call logged,THREADS=4 python3 scripts/clock_stages.py --build $(BUILD) --layout-command '$(call layout,)' \
	    --jobs 3 --source "the layout of commit $$(git rev-parse --short HEAD)" --output $(CLOCK_STAGES_TABLE),clock_stages)

# Clock nets of a stage's database by kind, driver, sinks, extent and slew at the slow corner
CLOCK_NETS_LAYOUT ?= $(FINAL)/$(BLOCK).odb
CLOCK_NETS_SPEF ?= $(FINAL)/$(BLOCK)_CORNER.spef

.PHONY: clock-nets crossing-count

clock-nets: $(CLOCK_NETS_LAYOUT)
	@mkdir -p $(BUILD)/reports
	$(call logged,CLOCK_LAYOUT=$(CLOCK_NETS_LAYOUT) CLOCK_SPEF=$(CLOCK_NETS_SPEF) \
	    CLOCK_NETS_REPORT=$(BUILD)/reports/clock_nets.txt $(call layout,scripts/clock_nets.tcl),clock_nets)

# Nets across the band's lines at x = 1,300 and 800 um by source, on the global-routed database
CROSSING_LAYOUT ?= $(BUILD)/groute/groute.odb

crossing-count: $(CROSSING_LAYOUT)
	@mkdir -p $(BUILD)/reports
	$(call logged,CROSSING_LAYOUT=$(CROSSING_LAYOUT) CROSSING_CONGESTION=$(BUILD)/groute/reports/congestion.rpt \
	    CROSSING_REPORT=$(BUILD)/reports/crossing_count.rst $(call layout,scripts/crossing_count.tcl),crossing_count)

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
	$(call logged,$(call handoff_session,HANDOFF_CORNER=ss_100C_1v60 HANDOFF_MODE=func_100mhz),handoff_100mhz_ss_100C_1v60)
	$(call logged,$(call handoff_session,HANDOFF_CORNER=tt_025C_1v80 HANDOFF_MODE=func_100mhz),handoff_100mhz_tt_025C_1v80)
	$(call logged,$(call handoff_session,HANDOFF_CORNER=ff_n40C_1v95 HANDOFF_MODE=func_100mhz),handoff_100mhz_ff_n40C_1v95)
	@ls -l $(HANDOFF_DIR)

# Copy the abstract and the timing views just built into views/, where they are committed
HANDOFF_VIEWS = $(BLOCK).lef $(foreach corner,$(SIGNOFF_CORNERS),$(BLOCK)_$(corner).lib $(BLOCK)_100mhz_$(corner).lib)

views-commit:
	@for view in $(HANDOFF_VIEWS); do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "views-commit: $(HANDOFF_DIR)/$$view is missing, run make handoff first"; exit 1; }; \
	done
	mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) views/
	@git status --short views

include scripts/views.mk

# Run the project's own checks on the final layout and netlist, each one also after a failure. The
# clock check covers both grades' functional constraints, and the views are checked against each
# grade's functional SDC.
OWN_CHECKS = reset-xcheck reg-reset-race scan-shift check-clocks check-clocks-signoff-extraction check-floorplan check-views \
    check-views-100mhz
OWN_RESULT = $(BUILD)/logs/own_checks.txt

.PHONY: check-views-100mhz

check-views-100mhz:
	$(MAKE) --no-print-directory check-views VIEW_SDC=$(HANDOFF_DIR)/func_100mhz.sdc VIEW_WORK=$(BUILD)/checks/views_100mhz \
	    VIEW_NAME=$(BLOCK)_100mhz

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

# Run the whole sign-off of one grade's configuration and keep its exit code for the verdict;
# SIGNOFF_ARGS=--record records it
SIGNOFF_GRADE ?= $(BLOCK)
SIGNOFF_LOG = $(BUILD)/logs/signoff_run_$(SIGNOFF_GRADE).log
SIGNOFF_ARGS ?=

signoff-run:
	@mkdir -p $(BUILD)/logs
	@status=0; signoff run signoff/$(SIGNOFF_GRADE).toml $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG) || status=$$?; \
	echo $$status > $(SIGNOFF_LOG).status

# Rebuild the final layout and its hand-off views, sign off each grade on it, one run at a time, and
# run the own checks. A failed own check fails the target, and otherwise it ends with the first
# nonzero exit code of the sign-off runs. SIGNOFF_GRADES names the configurations to run.
SIGNOFF_FLOW ?= final handoff
SIGNOFF_GRADES ?= $(BLOCK) $(BLOCK)_100mhz

signoff:
	rm -f $(foreach grade,$(SIGNOFF_GRADES),$(BUILD)/logs/signoff_run_$(grade).log $(BUILD)/logs/signoff_run_$(grade).log.status) $(OWN_RESULT)
	$(MAKE) --no-print-directory $(SIGNOFF_FLOW)
	@for grade in $(SIGNOFF_GRADES); do \
	    $(MAKE) --no-print-directory signoff-run SIGNOFF_GRADE=$$grade; \
	done
	-$(MAKE) --no-print-directory own-checks
	@result=0; \
	read passed failed < $(OWN_RESULT) || { passed=0; failed=$(words $(OWN_CHECKS)); }; \
	for grade in $(SIGNOFF_GRADES); do \
	    log=$(BUILD)/logs/signoff_run_$$grade.log; \
	    verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' $$log 2>/dev/null | tail -n 1); \
	    status=$$(cat $$log.status 2>/dev/null || echo 1); \
	    if [ -z "$$verdict" ]; then verdict="without a verdict (exit $$status)"; [ $$status -ne 0 ] || status=1; fi; \
	    echo "make signoff: $$grade SIGNOFF $$verdict"; \
	    if [ $$result -eq 0 ]; then result=$$status; fi; \
	done; \
	echo "make signoff: own checks $$passed passed, $$failed failed"; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	exit $$result
