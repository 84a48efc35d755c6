# Picture of a stage's database
source flow/settings.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $flow_dir/$stage.odb
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.0}]
save_image -resolution $resolution $::env(IMAGE)
