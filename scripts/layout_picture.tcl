# writes doc/layout.png from the final DEF; run with openroad -exit (QT_QPA_PLATFORM=offscreen)
source flow/libraries.tcl
read_abstracts $::env(PLATFORM_DIR)
read_def $::env(LAYOUT_DEF)

# macros, cells and signal wires, without the power grid
save_image -width 520 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PICTURE)
