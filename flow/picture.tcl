# Layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution $::env(PICTURE_PNG)
