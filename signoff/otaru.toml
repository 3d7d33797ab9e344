# ----------------------------------------------------------------
# otaru.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------

include  = "signoff/otaru.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/otaru/synth/otaru.v"
def   = "build/otaru/final/otaru.def"
gds   = "build/otaru/final/otaru.gds"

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
