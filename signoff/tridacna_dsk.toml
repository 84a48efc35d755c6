# tridacna_dsk sign-off configuration
include = "signoff/tridacna_dsk.limits.toml"
design = "design.json"

[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in every mode, and the functional ports in shift mode with their
# functional budgets
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "imu_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "pc_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 18.0]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# test modes first: scan_mode takes the resets past their synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset ports drive every register directly, through the bypass of reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_register_ring*apply_request",
  "u_register_ring*apply_acknowledge",
  "u_register_ring*snapshot_request",
  "u_register_ring*snapshot_acknowledge",
]
reason = "four-phase request and acknowledge of the apply and snapshot transfers, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring*apply_hold*", "u_register_ring*snapshot_hold*"]
reason = "holding registers change only while request and acknowledge are low, and are read once the synchronized request is seen"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload"
