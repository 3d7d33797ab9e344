# ----------------------------------------------------------------
# otaru.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------

# Every time-out is doubled. The setting came while whole runs left the
# layout's copies of clock gates unpaired in the rtl check, which the banks'
# own gates ended, and stays because the kit's deck and the mutants take most
# of a whole run.
include  = ["signoff/otaru.limits.toml", "signoff/otaru_power.toml"]
design   = "design.json"
patience = 8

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

# ================================================================
# Structure
# ================================================================

[[allow]]
what   = "constant_output"
names  = ["axi_awid", "axi_arid", "axi_awlen", "axi_arlen", "axi_awsize", "axi_arsize",
          "axi_awburst", "axi_arburst", "axi_wdata",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]"]
reason = "the AXI4 use is fixed: ID 0, INCR bursts of sixteen 32-byte beats at 512-byte boundaries, and write-back data of zeros"

# ================================================================
# Clock-domain crossings
# ================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_axi_master.u_command_fifo.read_gray", "u_axi_master.u_command_fifo.write_gray",
          "u_axi_master.u_data_fifo.read_gray", "u_axi_master.u_data_fifo.write_gray",
          "u_axi_master.u_response_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_master.u_command_fifo.entries", "u_axi_master.u_data_fifo.entries",
          "u_axi_master.u_response_fifo.entries"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "fab_rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2", "u_fab_reset.stage1", "u_fab_reset.stage2"]
reason = "reset pins, asserted asynchronously and released through the two-stage reset synchronizers"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_core_reset.rst_q", "u_fab_reset.rst_q"]
reason = "each domain's reset, carried into the other domain through a two-stage synchronizer"

# ================================================================
# Power
# ================================================================

# Power and IR come from the full-load window of the workload run, which
# holds puts at line rate, relocation and a heap rebuild
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
