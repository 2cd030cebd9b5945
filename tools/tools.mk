# Tools of the flow

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
VIEWER := openroad

# Synthesis script, run from the project root: OUT_DIR VIEWS_DIR THREADS
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(THREADS)

# Layout stage script, run from the project root with the flow's variables in the environment
layout = $(LAYOUT) -exit $(1)

# Picture of a DEF, drawn without a display
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_IMAGE=$(2) $(VIEWER) -no_init -threads $(THREADS) -exit flow/picture.tcl

# Equivalence of a netlist with the RTL: NETLIST STAGES_DIR WORK_DIR [RTL_DIR]
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(THREADS) $(4)
