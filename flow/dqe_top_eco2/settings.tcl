# dqe_top_eco2 has the top's design and layout; floorplan, grid, chains and
# margins are the top's
source flow/dqe_top/settings.tcl

set netlist build/synth/dqe_top/synth.v
