# ----------------------------------------------------------------------------
# lka.toml
# Sign-off configuration of the lka level
# ----------------------------------------------------------------------------

include = "signoff/lka.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Macros and their simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]
