# SYNTHESIS, LAYOUT, SIMULATION, EQUIVALENCE
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = LAYOUT_HOOK=tools/layout_hook.tcl $(PNR) -exit

# PICTURES
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# SIMULATION
SIM_RUN = bash tools/sim.sh

# EQUIVALENCE
EQUIV_RUN = bash tools/equiv.sh

# LAYOUT CHECKS
LAYOUT_PYTHON_RUN = openroad -python -exit
