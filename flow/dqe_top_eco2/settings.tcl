source flow/dqe_top/settings.tcl

set eco_start build/flow/dqe_top/final.odb
set eco_start_spef build/flow/dqe_top/final.spef
set eco_patch flow/dqe_top_eco2/patch.tcl
set eco_signal_layers M2-M6
