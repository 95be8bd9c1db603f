include = "signoff/slc_tag.limits.toml"
patience = 2
design = "designs/slc_tag.json"

[[mode]]
name = "func"
sdc = ["constraints/slc_tag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_tag_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/slc_tag/1_synth.v"
odb = "build/slc_tag/6_final.odb"
gds = "build/slc_tag/6_final.gds"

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
name = ["tc_ready", "ts_ready", "hs_*", "hf_*", "hc_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["lk_*", "tc_*", "ts_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.77]

[[timing.port]]
name = ["init_done"]
modes = ["func"]
output_ns = [0.0, 0.77]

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

# Entry numbers are as wide as the snoop id, five bits for up to 24 tracker entries; with the
# sixteen built, the top bit is always low
[[allow]]
what = "constant_output"
names = ["tc_entry[4]", "ts_entry[4]"]
reason = "tracker entry numbers share the five-bit snoop id; with 16 entries the top bit is zero"

# Lookups carry the whole byte address, but the tag works on lines and beats
[[allow]]
what = "unread_input"
names = ["lk_addr[0]", "lk_addr[1]", "lk_addr[2]", "lk_addr[3]", "lk_addr[4]"]
reason = "the byte offset within a 32-byte beat does not enter the tag's lookup"
