# Layout picture of a level from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_DIR)/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(INPUT)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width [expr {int($::env(IMAGE_WIDTH))}] $::env(IMAGE)
