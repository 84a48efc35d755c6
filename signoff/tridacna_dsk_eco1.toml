# tridacna_dsk after ECO 1 (release 1.2): the functional ECO on release 1.1's
# routed database, with the same limits
include = ["signoff/tridacna_dsk.limits.toml", "signoff/tridacna_dsk_eco1_frozen.toml"]
design = "eco/eco1/design.json"

[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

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
from = ["u_register_ring*apply_hold*", "u_register_ring*snapshot_hold*", "u_register_ring*snapshot_clear"]
reason = "holding registers, and the snapshot's clear flag held with its request, change only while request and acknowledge are low, and are read once the synchronized request is seen"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload"

# Release 1.1's routed database is the start. The ECO keeps its pins, their
# order, the outline, every placed cell and the clock tree; the changes it
# makes stand in the except list of signoff/tridacna_dsk_eco1_frozen.toml,
# each group with its reason.
[frozen]
start = "build/flow/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO 1 on release 1.1's final database: new flops on ring_clk with their clock buffers, and the old cones of the changed registers removed"

# the ECO's own targets
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0
