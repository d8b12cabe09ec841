# Harbor-EQ layout picture

source flow/settings.tcl

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the macros and the cell density without the grid
# Cells are smaller than a pixel at this scale, so their density is shown as a heat map.
save_image -width 480 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal5 false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(PNG)
