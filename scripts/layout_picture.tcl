# writes doc/layout.png from the final DEF; run with openroad -exit (QT_QPA_PLATFORM=offscreen)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

# macros, cells and signal wires, without the power grid
save_image -width 520 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PICTURE)
