# SYNTHESIS, LAYOUT, SIMULATION, EQUIVALENCE
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = LAYOUT_HOOK=tools/layout_hook.tcl $(PNR) -exit

# OWN TIMING CHECKS
# The top's checks read each partition's parasitics under its instance. OpenSTA
# dropped the top's wire of every net into a partition there (no delay, the driver's
# slew at the first cell inside), and laypnr joins the two networks.
TIMING_RUN = $(PNR) -no_splash -exit

# PICTURES
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# SIMULATION
SIM_RUN = bash tools/sim.sh

# EQUIVALENCE
EQUIV_RUN = bash tools/equiv.sh

# LAYOUT CHECKS
LAYOUT_PYTHON_RUN = openroad -python -exit
