# SRAM macro: wire load, characterization, judged netlists and the views' own check

SRAM_BUILD := build/sram
comma := ,
SRAM_JOBS ?= 12
SRAM_CORNERS ?= ss,tt,ff

.PHONY: sram-wire-load sram-characterize sram-netlists sram-view-check

# Extract the bit-line, word-line and control wiring from the macro's layout, C only (about 6 minutes)
sram-wire-load:
	$(call logged,python3 sram/wire_load.py $(SRAM_BUILD)/wire_load --summary sram/wire_load.json,sram_wire_load)

# Characterize the macro at the three corners and write sram/measured.json; the agreement runs on the
# whole netlist read the sweeps' results, so they come second (about 90 minutes on 12 cores)
sram-characterize:
	$(call logged,python3 sram/characterize.py --out $(SRAM_BUILD)/char --jobs $(SRAM_JOBS) --corners $(SRAM_CORNERS) \
	    --steps sweep$(comma)pulse$(comma)energy$(comma)leak$(comma)read$(comma)short_high$(comma)port1$(comma)full,sram_characterize)
	$(call logged,python3 sram/characterize.py --out $(SRAM_BUILD)/char --jobs $(SRAM_JOBS) --corners $(SRAM_CORNERS) \
	    --steps agree,sram_agreement)
	python3 sram/characterize.py --out $(SRAM_BUILD)/char --measured sram/measured.json

# The whole netlist that the characterization simulated, for the views' judging
sram-netlists:
	python3 sram/characterize.py --netlists $(SRAM_BUILD)/netlist

# Simulate each corner's read, t_min, setup and hold again at one point and compare with the views
sram-view-check: $(BUILD)/views/.done
	$(call logged,python3 sram/view_check.py --views $(BUILD)/views/lib --out $(SRAM_BUILD)/view_check,sram_view_check)
