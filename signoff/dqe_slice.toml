include = "signoff/dqe_slice.limits.toml"
design = "designs/dqe_slice.json"

[files]
synth = "build/synth/dqe_slice/synth.v"
def = "build/flow/dqe_slice/final.def"
gds = "build/flow/dqe_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dqe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dqe_slice.shift.sdc"]

# register files, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# port budgets of the slice, derived in its constraints
[[timing.port]]
name = ["rsp_*", "fch_*", "deq_*", "out_*", "sreg_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into eight chains after the floorplan"

# power of the gated register files
# The locked limits add 3 mW to each of the ten register files, so the
# slice's Liberty power in the workload is power_mw less 30 mW, and that of
# its register files macro_power_mw less 30 mW. The workload's access counts
# give 11.1 and 5.6 mW (Design specification, section Register file clock
# gating); the bounds leave a third over that for what the estimate leaves out.
[[goal]]
figure = "liberty_power_mw"
value = "power_mw - 30"
max = 15.0

[[goal]]
figure = "register_file_power_mw"
value = "macro_power_mw - 30"
max = 7.5
