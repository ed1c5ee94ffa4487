# ==============================================================================
# picture.tcl : layout picture of the placed block
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# Cells are far below a pixel at this size, so the placement density map
# stands in for them; the grid and rails are hidden.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}

save_image -width 900 {*}$hidden -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE_PNG)
