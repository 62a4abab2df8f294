# the routed top with its metal revision, made on its routed database with
# its spare cells; floorplan, grid, chains and margins are the top's
source flow/dqe_top/settings.tcl

set netlist build/eco/synth/dqe_top/synth.v
set eco_start build/flow/dqe_top/final.odb
set eco_start_spef build/flow/dqe_top/final.spef
set eco_patch flow/dqe_top_eco2/patch.tcl
set eco_signal_layers M2-M6
