# ------------------------------------------------------------------
# rlm_sinr.toml  Sign-off configuration of the SINR estimator
# ------------------------------------------------------------------

include = "signoff/rlm_sinr.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rlm_sinr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rlm_sinr_shift.sdc"]

# ------------------------------------------------------------------
# Flow outputs
# ------------------------------------------------------------------

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/macros/fakeram_256x128.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and the 8 chains stitched by location after placement"

# ------------------------------------------------------------------
# Power feed
# ------------------------------------------------------------------

# Each rail is fed at its bump pads, 50 um apart, with VSS offset by
# half a pitch in both axes. These are the pad centres for the planned
# 203 x 127 um core. They must be replaced by points on the M9 strap
# segments under each 16 um pad once the outline and grid are built.
[power]
sources.VDD = [
    ["M9",  25.0,  25.0], ["M9",  75.0,  25.0], ["M9", 125.0,  25.0], ["M9", 175.0,  25.0],
    ["M9",  25.0,  75.0], ["M9",  75.0,  75.0], ["M9", 125.0,  75.0], ["M9", 175.0,  75.0],
    ["M9",  25.0, 125.0], ["M9",  75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0],
]
sources.VSS = [
    ["M9",  50.0,  50.0], ["M9", 100.0,  50.0], ["M9", 150.0,  50.0], ["M9", 200.0,  50.0],
    ["M9",  50.0, 100.0], ["M9", 100.0, 100.0], ["M9", 150.0, 100.0], ["M9", 200.0, 100.0],
]
