# SYNTHESIS
SYNTH := gatesyn tools/synth.tcl -threads 4
SYNTH_ECO := gatesyn tools/eco_synth.tcl -threads 4

# PLACE AND ROUTE
PNR := laypnr -threads 4 -no_splash -exit

# SIMULATION
SIM := poppy sim
VERILATE := poppy verilate

# EQUIVALENCE
EQUIV := eqcheck --threads 4

# PICTURES AND SIGN-OFF
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit
SIGNOFF := signoff
