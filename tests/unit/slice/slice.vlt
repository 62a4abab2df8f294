`verilator_config

// the slice's scan chains are stitched in the layout, so scan_in has no load in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/dqe_slice.sv" -match "*'scan_in'*"

// the package also carries the constants of the top
lint_off -rule UNUSEDPARAM -file "*rtl/dqe_pkg.sv"

// pickers whose group, member or one-hot outputs the user does not need
lint_off -rule PINCONNECTEMPTY -file "*rtl/dqe_fetch_requester.sv" -match "*empty reference*"

// the upper bits of the context words are written as zero and never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/dqe_context_pipeline.sv" -match "*'state_read_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dqe_context_pipeline.sv" -match "*'address_read_data'*"
