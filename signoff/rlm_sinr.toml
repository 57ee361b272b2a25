# ------------------------------------------------------------------
# rlm_sinr.toml  Sign-off configuration of the SINR estimator
# ------------------------------------------------------------------

# The bump feed points are generated from the built grid, since they
# must lie on the M9 strap segments under each 16 um pad.
include = ["signoff/rlm_sinr.limits.toml", "signoff/rlm_sinr.bumps.toml"]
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
# Netlist structure
# ------------------------------------------------------------------

# The interface ignores the RB index above bit 5 and the two reserved
# TUSER bits, so these inputs have no load.
[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[6]", "s_axis_tdata[7]", "s_axis_tdata[8]", "s_axis_tdata[9]",
          "s_axis_tdata[10]", "s_axis_tdata[11]", "s_axis_tdata[12]", "s_axis_tdata[13]",
          "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tuser[6]", "s_axis_tuser[7]"]
reason = "RB index bits [15:6] and TUSER bits [7:6] are ignored by the interface"
