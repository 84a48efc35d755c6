# Registers whose next state ECO 1's RTL patch changes, by their RTL names.
# The six counters take the clear, their clock gates open for it, the pending
# snapshot is absorbed during a snapshot with clear, the two flags are new,
# and ring_out_data bits 0 to 2 carry the new identifier and CONTROL bit 2.
set changed_registers {
  {u_register_ring/g_counter\[*\].value\[*\]}
  {u_register_ring/g_counter\[*\].u_counter_gate.gate}
  u_register_ring/snapshot_pending
  u_register_ring/snapshot_pending_clear
  u_register_ring/snapshot_clear
  {u_register_ring/ring_out_data\[[012]\]}
}
