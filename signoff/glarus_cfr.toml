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
# Frozen outline
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 21051.2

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
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the resets directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_bridge.request", "u_reg_file.response"]
reason = "four-phase handshake levels of the register bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.request_write", "u_cfg_bridge.request_address", "u_cfg_bridge.request_write_data"]
reason = "request bundle, held stable under the request level and captured after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.response_read_data"]
reason = "response data, held stable under the response level and captured after its synchronizer"
