read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros show best without the rails and straps over them
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
