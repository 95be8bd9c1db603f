include = "signoff/slc_bank.limits.toml"
patience = 2
design = "designs/slc_bank.json"

[[mode]]
name = "func"
sdc = ["constraints/slc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/slc_bank/1_synth.v"
odb = "build/slc_bank/6_final.odb"
gds = "build/slc_bank/6_final.gds"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["cmd_valid", "cmd_write", "cmd_last"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# The top's register files, needed by the top-level bench that tests this block where it stands
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
