read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and signal wires, without the fill and the supply grid, which would cover them
save_image -width $::env(PICTURE_WIDTH) -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
