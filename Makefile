# Stabilizer build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

THREADS ?= 8
BLOCK := stabilizer
BUILD := build/$(BLOCK)
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG ?= signoff/$(BLOCK).toml

export FLOW_BLOCK := $(BLOCK)
export BUILD_DIR := $(BUILD)
export VIEWS_DIR := $(BUILD)/views
export NETLIST := $(BUILD)/synth/$(BLOCK).v
export THREADS

KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
RTL := $(wildcard rtl/*.sv)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_LIBRARY := $(wildcard flow/lib/*.tcl)
BLOCK_FLOW := $(addprefix flow/$(BLOCK)/,setup.tcl outline.tcl floorplan.tcl pins.tcl)

.PHONY: views synth outline freeze-outline floorplan place cts groute route eco touchup final check-floorplan equivalence ci-flow early clean

# A stage reruns when the content of its inputs changes: each stamp holds their sum, and is
# rewritten only when the sum differs.
define content_stamp
@mkdir -p $(@D)
@cat $^ | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Time a stage and keep its log; the stage's own status ends the recipe
define logged
@mkdir -p $(BUILD)/logs
@start=$$(date +%s); status=0; $(1) 2>&1 | tee $(BUILD)/logs/$(2).log || status=$$?; \
    echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(BUILD)/logs/runtime.txt; exit $$status
endef

# Run-time SRAM views
views: $(BUILD)/views/.done

$(STAMPS)/views.sum: flow/views.tcl sram/liberty.py sram/measured.json
	$(content_stamp)

$(BUILD)/views/.done: $(STAMPS)/views.sum
	tclsh flow/views.tcl $(KIT_SRAM) $(BUILD)/views
	python3 sram/liberty.py --measured sram/measured.json --out $(BUILD)/views/lib --check
	@touch $@

# Synthesis
synth: $(NETLIST)

$(STAMPS)/synth.sum: $(RTL) $(CONSTRAINTS) tools/synth.tcl $(STAMPS)/views.sum
	$(content_stamp)

$(NETLIST): $(STAMPS)/synth.sum $(BUILD)/views/.done
	$(call logged,$(call synthesize,$(BUILD)/synth,$(BUILD)/views),synth)

# Cell area of the netlist with scan flops against the frozen outline; freeze-outline writes
# flow/stabilizer/outline.tcl and is run once, on the first synthesized netlist
outline: $(NETLIST)
	$(call logged,$(call layout,flow/outline.tcl),outline)

freeze-outline: $(NETLIST)
	$(call logged,FREEZE_OUTLINE=1 $(call layout,flow/outline.tcl),outline)

# Floorplan, scan flop swap, pins, taps and power grid
floorplan: $(BUILD)/floorplan/floorplan.odb

$(STAMPS)/floorplan.sum: $(NETLIST) $(CONSTRAINTS) flow/floorplan.tcl $(FLOW_LIBRARY) $(BLOCK_FLOW)
	$(content_stamp)

$(BUILD)/floorplan/floorplan.odb: $(STAMPS)/floorplan.sum
	$(call logged,$(call layout,flow/floorplan.tcl),floorplan)

# Global placement, scan stitching, timing repair and detailed placement
place: $(BUILD)/place/place.odb $(BUILD)/place/place.png

$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum flow/place.tcl
	$(content_stamp)

$(BUILD)/place/place.odb: $(STAMPS)/place.sum $(BUILD)/floorplan/floorplan.odb
	$(call logged,$(call layout,flow/place.tcl),place)

$(BUILD)/place/place.png: $(BUILD)/place/place.odb flow/picture.tcl
	$(call picture,$(BUILD)/place/place.def,$@)

# Clock trees, then setup repair at the slow corner and hold repair at both
cts: $(BUILD)/cts/cts.odb

$(STAMPS)/cts.sum: $(STAMPS)/place.sum flow/cts.tcl flow/$(BLOCK)/clock.tcl
	$(content_stamp)

$(BUILD)/cts/cts.odb: $(STAMPS)/cts.sum $(BUILD)/place/place.odb
	$(call logged,$(call layout,flow/cts.tcl),cts)

# Global route with timing and antenna repair, the overflow, the use of the channels and gaps,
# and a congestion map
groute: $(BUILD)/groute/groute.odb $(BUILD)/groute/congestion.png

$(STAMPS)/groute.sum: $(STAMPS)/cts.sum flow/groute.tcl
	$(content_stamp)

$(BUILD)/groute/groute.odb: $(STAMPS)/groute.sum $(BUILD)/cts/cts.odb
	$(call logged,$(call layout,flow/groute.tcl),groute)

$(BUILD)/groute/congestion.png: $(BUILD)/groute/groute.odb flow/congestion_map.py
	python3 flow/congestion_map.py $(BUILD)/groute/groute.def $(BUILD)/groute/reports/congestion.rpt $@

# Detailed route, fill and the router's own check
route: $(BUILD)/route/route.odb

$(STAMPS)/route.sum: $(STAMPS)/groute.sum flow/route.tcl
	$(content_stamp)

$(BUILD)/route/route.odb: $(STAMPS)/route.sum $(BUILD)/groute/groute.odb
	$(call logged,$(call layout,flow/route.tcl),route)

# Changes on the routed design, timed on its extracted wires: limits and hold margin. Each round
# runs in a session of its own, so that a round that ends worse can be undone.
eco: $(BUILD)/eco/eco.odb

$(STAMPS)/eco.sum: $(STAMPS)/route.sum flow/eco_rounds.tcl flow/eco.tcl flow/$(BLOCK)/eco.tcl
	$(content_stamp)

$(BUILD)/eco/eco.odb: $(STAMPS)/eco.sum $(BUILD)/route/route.odb
	$(call logged,tclsh flow/eco_rounds.tcl $(call layout,flow/eco.tcl),eco)

# Closing ECO on the routed design: the scan chains' ends, port 1's clock gates, the read clocks'
# delay cells and the reads' windows at all three corners, with only the changed nets routed again
touchup: $(BUILD)/touchup/touchup.odb

$(STAMPS)/touchup.sum: $(STAMPS)/eco.sum flow/touchup.tcl flow/$(BLOCK)/touchup.tcl
	$(content_stamp)

$(BUILD)/touchup/touchup.odb: $(STAMPS)/touchup.sum $(BUILD)/eco/eco.odb
	$(call logged,$(call layout,flow/touchup.tcl),touchup)

# Final database, DEF, netlist, parasitics, supply sources, timing by mode, GDS and picture
FINAL := $(BUILD)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_MASTER := sky130_sram_1kbyte_1rw1r_32x256_8
MODES := func func_100mhz shift

final: $(FINAL)/$(BLOCK).gds $(FINAL)/$(BLOCK).png $(foreach mode,$(MODES),$(FINAL)/$(mode)/reports/timing.rpt)

$(STAMPS)/final.sum: $(STAMPS)/touchup.sum flow/final.tcl
	$(content_stamp)

$(FINAL)/$(BLOCK).odb: $(STAMPS)/final.sum $(BUILD)/touchup/touchup.odb
	$(call logged,$(call layout,flow/final.tcl),final)

$(FINAL)/%/reports/timing.rpt: $(FINAL)/$(BLOCK).odb flow/timing.tcl $(CONSTRAINTS)
	$(call logged,TIMING_MODE=$* $(call layout,flow/timing.tcl),timing_$*)

$(FINAL)/$(BLOCK).gds: $(FINAL)/$(BLOCK).odb flow/stream.py
	$(call logged,klayout -zz -r flow/stream.py -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lefs="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(BUILD)/views/lef/$(SRAM_MASTER).lef" \
	    -rd gds="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(BUILD)/views/gds/$(SRAM_MASTER).gds" \
	    -rd def_file=$(FINAL)/$(BLOCK).def -rd top=$(BLOCK) -rd out=$@,stream)

$(FINAL)/$(BLOCK).png: $(FINAL)/$(BLOCK).odb flow/picture.tcl
	$(call picture,$(FINAL)/$(BLOCK).def,$@)

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/place.odb
	$(call logged,$(call layout,scripts/check_floorplan.tcl),check_floorplan)

# Placed netlist against the RTL, scan held off, with the clock-gate copies merged back into their
# gates once they are seen to share their gates' inputs
MERGED_NETLIST := $(BUILD)/place/place_merged.v

$(MERGED_NETLIST): $(BUILD)/place/place.odb scripts/merge_gate_copies.py
	python3 scripts/merge_gate_copies.py $(BUILD)/place/place.v $@

equivalence: $(MERGED_NETLIST)
	$(call logged,$(call equivalence,$(MERGED_NETLIST),$(BUILD)/synth/stages,$(BUILD)/equivalence),equivalence)

# Placed netlist against the RTL of an earlier release, scan held off: the engine groups' copies of
# the slot cycle give the results of release 1.2
PREVIOUS_RELEASE ?= 7239904
PREVIOUS_RTL = $(BUILD)/previous_rtl

.PHONY: equivalence-previous

equivalence-previous: $(MERGED_NETLIST)
	rm -rf $(PREVIOUS_RTL)
	mkdir -p $(PREVIOUS_RTL)
	git archive $(PREVIOUS_RELEASE) rtl | tar -x -C $(PREVIOUS_RTL)
	$(call logged,$(call equivalence,$(MERGED_NETLIST),$(BUILD)/synth/stages,$(BUILD)/equivalence_previous,$(PREVIOUS_RTL)/rtl),equivalence_previous)

# Pin plan from the abstract of the release whose pins every later release keeps
PIN_RELEASE ?= cff2fe8

.PHONY: pin-plan

pin-plan:
	@mkdir -p $(BUILD)/pin_plan
	git show $(PIN_RELEASE):views/$(BLOCK).lef > $(BUILD)/pin_plan/$(BLOCK).lef
	python3 scripts/pin_plan.py $(BUILD)/pin_plan/$(BLOCK).lef --output flow/$(BLOCK)/pins.tcl \
	    --source "the abstract of release 1.1 (views/$(BLOCK).lef at commit $(PIN_RELEASE))"

# Constraints and taps on the placed DEF
early: $(BUILD)/place/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/place.def

ci-flow: place check-floorplan equivalence

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Tests and sign-off

include scripts/checks.mk
include scripts/signoff.mk
include sram/sram.mk

.PHONY: ci signoff-function

# Lock, bench, coverage and mutants, on the sources alone
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Continuous integration: function checks, the arithmetic units, the register port's reset race
# bench, the pin plan against the committed abstract, the flow through placement with its checks,
# equivalence, the early sign-off on the placed design, and the reset and scan checks
ci: signoff-function arithmetic-check reg-reset-race check-pin-plan ci-flow early reset-xcheck scan-shift
	@echo "ci: all checks passed"
