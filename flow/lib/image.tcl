# Picture of a layout from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The rails on M1 and M2 would cover the cells, and the markers of the bank's 2,146 supply pin pieces
# the whole bank, so they are left out of the picture.
save_image -width 2400 -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    -display_option {{Shape Types/Pins} false} $::env(IMAGE)
