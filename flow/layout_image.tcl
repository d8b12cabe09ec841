# Harbor-EQ layout picture

source flow/settings.tcl

# Read the placed layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the cells and macros without the grid
save_image -width 720 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal5 false} \
  $::env(PNG)
