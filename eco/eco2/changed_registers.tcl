# Registers whose next state ECO 2's RTL patch changes, by their RTL names.
# A pose write that drops the pose at the search index also raises
# pose_rebase, which moves the index to the new oldest pose.
set changed_registers {
  u_pose_ring/pose_rebase
}
