# ----------------------------------------------------------------
# otaru.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------

include  = ["signoff/otaru.limits.toml", "signoff/otaru_power.toml"]
design   = "design.json"
patience = 4

[vars]
layout = "build/otaru"

[files]
synth = "$layout/synth/otaru.v"
def   = "$layout/final/otaru.def"
gds   = "$layout/final/otaru.gds"

# ================================================================
# Modes
# ================================================================

[[mode]]
name = "func"
sdc  = ["constraints/otaru_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/otaru_shift.sdc"]

# ================================================================
# Macros
# ================================================================

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# ================================================================
# Scan
# ================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
