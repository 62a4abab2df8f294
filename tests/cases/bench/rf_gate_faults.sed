# each gate of the wrapper held open under its own plusarg
/u_read_gate/,/);/ s/(read_enable)/(read_enable || $test$plusargs("rf_fault=read_gate"))/
/u_write_gate/,/);/ s/(write_enable)/(write_enable || $test$plusargs("rf_fault=write_gate"))/
