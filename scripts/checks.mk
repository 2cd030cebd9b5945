# Reset and scan checks

CHECK_NETLIST ?= $(BUILD)/place/place.v

.PHONY: reset-xcheck scan-shift count-cells

# Four-state reset check on the RTL, the synthesized netlist and the placed one
reset-xcheck: $(BUILD)/place/place.odb
	$(call logged,python3 scripts/reset_xcheck.py --netlist $(NETLIST) --netlist $(CHECK_NETLIST) --work $(BUILD)/checks/reset_xcheck,reset_xcheck)

# Chain trace and shift simulation on the placed netlist
scan-shift: $(BUILD)/place/place.odb
	$(call logged,python3 scripts/scan_shift.py $(CHECK_NETLIST) --work $(BUILD)/checks/scan_shift,scan_shift)

# Placed cells by stage and kind, from each stage's database
COUNT_STAGES = floorplan place cts groute route eco final

count-cells:
	@for stage in $(COUNT_STAGES); do \
	    COUNT_STAGE=$$stage $(call layout,scripts/count_cells.tcl) 2>&1 | grep -E '^count:|rror' || exit 1; \
	done
	@cat $(BUILD)/reports/cell_count.csv

# Power of the signed-off layout by unit and kind, from a whole sign-off run's parasitics and workload
POWER_RUN ?= build/signoff/stabilizer

.PHONY: power-breakdown sram-access-count

power-breakdown:
	$(call logged,POWER_DEF=$(POWER_RUN)/layout/final.def POWER_SPEF=$(POWER_RUN)/parasitics/tt_025C_1v80.spef \
	    POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl POWER_PORTS_SDC=$(POWER_RUN)/power/ports.sdc \
	    POWER_OUT=$(BUILD)/power_breakdown $(call layout,scripts/power_breakdown.tcl),power_breakdown)

# The shallow arithmetic units against the plain operators: every input of the 8-bit units and
# of the gain product, random words for the wider ones
ARITHMETIC_WORK = $(BUILD)/checks/arithmetic
ARITHMETIC_UNITS = $(addprefix rtl/,prefix_carry.sv prefix_adder.sv prefix_compare.sv abs_difference.sv sum_of_four.sv gain_product.sv)

.PHONY: arithmetic-check

arithmetic-check:
	rm -rf $(ARITHMETIC_WORK)
	mkdir -p $(ARITHMETIC_WORK)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module arithmetic_tb \
	    -Mdir $(ARITHMETIC_WORK) $(ARITHMETIC_UNITS) tests/arithmetic/arithmetic_tb.sv > $(ARITHMETIC_WORK).log 2>&1 \
	    || { cat $(ARITHMETIC_WORK).log; exit 1; }
	$(call logged,$(ARITHMETIC_WORK)/Varithmetic_tb,arithmetic_check)

# The pin plan against the committed abstract: the plan was written from release 1.1's abstract,
# and every later abstract must give the same signal pins
.PHONY: check-pin-plan

check-pin-plan:
	@mkdir -p $(BUILD)/pin_plan
	python3 scripts/pin_plan.py views/$(BLOCK).lef --source "views/$(BLOCK).lef" --output $(BUILD)/pin_plan/views_pins.tcl
	@if diff <(grep -v '^#' flow/$(BLOCK)/pins.tcl) <(grep -v '^#' $(BUILD)/pin_plan/views_pins.tcl) > $(BUILD)/pin_plan/differences.txt; then \
	    echo "check-pin-plan: every signal pin of views/$(BLOCK).lef is where the pin plan puts it"; \
	else \
	    echo "check-pin-plan: views/$(BLOCK).lef and the pin plan differ on $$(grep -c '^<' $(BUILD)/pin_plan/differences.txt) pins:"; \
	    head -n 6 $(BUILD)/pin_plan/differences.txt; \
	    exit 1; \
	fi

# Failing setup endpoints of a sign-off run's layout at ss, grouped by stage family, under one
# grade's functional constraints
FAMILY_RUN ?= build/signoff/stabilizer_100mhz
FAMILY_SDC ?= constraints/func_100mhz.sdc
FAMILY_SLACK ?= 0

.PHONY: endpoint-families

endpoint-families:
	$(call logged,FAMILY_DEF=$(FAMILY_RUN)/layout/final.def FAMILY_SPEF=$(FAMILY_RUN)/parasitics/ss_100C_1v60.spef \
	    FAMILY_SDC=$(FAMILY_SDC) FAMILY_CORNER=ss_100C_1v60 FAMILY_SLACK=$(FAMILY_SLACK) FAMILY_OUT=$(BUILD)/endpoint_families \
	    $(call layout,scripts/endpoint_families.tcl),endpoint_families)

# SRAM accesses and unused reads on the sustained workload
sram-access-count:
	$(call logged,SRAM_COUNT_BUILD=$(BUILD)/sram_access_count sh scripts/sram_access_count.sh,sram_access_count)

# Energy of a deselected SRAM cycle, from the kit's macro netlist
.PHONY: sram-idle-energy

sram-idle-energy:
	@mkdir -p $(BUILD)/sram_idle_energy
	sed 's|PDK_ROOT|$(PDK_ROOT)|g' scripts/sram_idle_energy.sp > $(BUILD)/sram_idle_energy/deck.sp
	$(call logged,ngspice -b $(BUILD)/sram_idle_energy/deck.sp,sram_idle_energy)
	@grep -q '^energy_second = ' $(BUILD)/logs/sram_idle_energy.log || { echo "sram-idle-energy: no energy in the log"; exit 1; }
	@grep -E '^energy_(second|third) = ' $(BUILD)/logs/sram_idle_energy.log

# The register port's reset race bench: the core reset on either side of every clk and reg_clk
# edge of a cut write and a cut read, with the registers that race taken every way
RACE_WORK = $(BUILD)/checks/reg_reset_race
RACE_RTL = rtl/reg_port.sv rtl/reg_file.sv rtl/sync_2ff.sv rtl/clock_gate.sv

.PHONY: reg-reset-race

reg-reset-race:
	$(call logged,python3 tests/reg_reset/run_race.py --work $(RACE_WORK) $(RACE_RTL),reg_reset_race)
