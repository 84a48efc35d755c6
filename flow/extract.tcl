# Parasitics of the routed block for the timing ECO, at sign-off's corners.
# Extraction changes the router's wires in its session (the detailed router
# then stops on non-orthogonal segments, DRT-1010), so it runs in a session
# of its own.
source flow/settings.tcl
source flow/common.tcl

read_db $flow_dir/routed.odb
read_libraries slow
write_corner_spef $flow_dir/routed
