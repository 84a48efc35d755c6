# Picture of a stage's database
source flow/settings.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $flow_dir/$stage.odb
save_image -resolution 2.0 $::env(IMAGE)
