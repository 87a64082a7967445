include = "signoff/lle.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lle/base/1_synth.v"
odb = "build/flow/results/asap7/lle/base/6_final.odb"
gds = "build/flow/results/asap7/lle/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lle_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lle_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]
