# Parasitics of the routed block for the timing ECO. Extraction changes the
# router's wires in its session (the detailed router then stops on
# non-orthogonal segments, DRT-1010), so it runs in a session of its own.
source flow/settings.tcl
source flow/common.tcl

read_db $flow_dir/routed.odb
read_libraries slow
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/routed.spef.tmp
file rename -force $flow_dir/routed.spef.tmp $flow_dir/routed.spef
