# ---------------------------------------------------------------------------
# glarus_cfr.toml    Sign-off configuration of the Glarus-CFR block
# ---------------------------------------------------------------------------

include = "signoff/glarus_cfr.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/glarus_cfr/synth.v"
odb   = "build/glarus_cfr/final.odb"
gds   = "build/glarus_cfr/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/glarus_cfr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/glarus_cfr_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after global placement"
