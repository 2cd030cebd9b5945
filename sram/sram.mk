# SRAM macro: wire load, characterization, judged netlists and the views' own check

SRAM_BUILD := build/sram
comma := ,
SRAM_JOBS ?= 12
SRAM_CORNERS ?= ss,tt,ff

.PHONY: sram-wire-load sram-characterize sram-whole sram-netlists sram-view-check

# Extract the bit-line, word-line and control wiring from the macro's layout, C only (about 6 minutes)
sram-wire-load:
	$(call logged,python3 sram/wire_load.py $(SRAM_BUILD)/wire_load --summary sram/wire_load.json,sram_wire_load)
	$(call logged,python3 sram/wire_resistance.py $(SRAM_BUILD)/wire_resistance --out sram/wire_resistance.json,sram_wire_resistance)

# Characterize the macro at the three corners and write sram/measured_1_5.json: constraint sweeps, pulse
# widths, energy, leakage and port 1 as in release 1.4, and the back-to-back reads at both grades'
# waveforms over the read grid and between its points (about 5 hours on 12 cores)
sram-characterize:
	$(call logged,python3 sram/characterize.py --out $(SRAM_BUILD)/char --jobs $(SRAM_JOBS) --corners $(SRAM_CORNERS) \
	    --steps pair$(comma)between$(comma)trend$(comma)sweep$(comma)pulse$(comma)energy$(comma)leak$(comma)mid$(comma)port1,sram_characterize)
	python3 sram/characterize.py --out $(SRAM_BUILD)/char --measured sram/measured_1_5.json --corrections sram/corrections.json

# The whole netlist against the reduced one, in restarted runs of up to about four hours (two a
# corner, after a reduced run that gives their start); writes sram/corrections.json
SRAM_WHOLE_THREADS ?= 1
sram-whole:
	for corner in ss ff tt; do \
	    python3 sram/whole.py quiet --corner $$corner --out $(SRAM_BUILD)/whole && \
	    python3 sram/whole.py quiet --corner $$corner --tag _again --out $(SRAM_BUILD)/whole && \
	    python3 sram/whole.py split --corner $$corner --segment a --state $(SRAM_BUILD)/whole/quiet_$$corner/initial.ic --out $(SRAM_BUILD)/whole && \
	    python3 sram/whole.py split --corner $$corner --segment b --state $(SRAM_BUILD)/whole/split_$${corner}_a/quiet.ic --out $(SRAM_BUILD)/whole && \
	    python3 sram/whole.py whole --corner $$corner --segment a --threads $(SRAM_WHOLE_THREADS) --state $(SRAM_BUILD)/whole/quiet_$$corner/initial.ic --out $(SRAM_BUILD)/whole && \
	    python3 sram/whole.py whole --corner $$corner --segment b --threads $(SRAM_WHOLE_THREADS) --state $(SRAM_BUILD)/whole/whole_$${corner}_a/quiet.ic --out $(SRAM_BUILD)/whole || exit 1; \
	done
	python3 sram/whole.py compare --out $(SRAM_BUILD)/whole --corrections sram/corrections.json

# The whole netlist that the characterization simulated, for the views' judging
sram-netlists:
	python3 sram/characterize.py --netlists $(SRAM_BUILD)/netlist

# Simulate the read at both grades' waveforms, t_min, setup and hold again at points on and between the
# grid and judge release 1.5's views one-sided
sram-view-check:
	python3 sram/liberty.py --measured sram/measured_1_5.json --out $(SRAM_BUILD)/views_1_5 --check
	$(call logged,python3 sram/view_check.py --views $(SRAM_BUILD)/views_1_5 --out $(SRAM_BUILD)/view_check,sram_view_check)
