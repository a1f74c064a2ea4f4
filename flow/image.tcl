# Picture of a placed level, read from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
# Supply wires hidden, so the cell density shows
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize $::env(IMAGE_FILE)]
