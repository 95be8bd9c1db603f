include = "signoff/slc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/slc/1_synth.v"
odb = "build/slc/6_final.odb"
gds = "build/slc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[macro]]
name = "slc_bank"
lef = "build/slc_bank/slc_bank.lef"
gds = "build/slc_bank/6_final.gds"
lib = { slow = "build/slc_bank/slc_bank_ss.lib", fast = "build/slc_bank/slc_bank_ff.lib", typical = "build/slc_bank/slc_bank_tt.lib" }

[[macro]]
name = "slc_tag"
lef = "build/slc_tag/slc_tag.lef"
gds = "build/slc_tag/6_final.gds"
lib = { slow = "build/slc_tag/slc_tag_ss.lib", fast = "build/slc_tag/slc_tag_ff.lib", typical = "build/slc_tag/slc_tag_tt.lib" }
