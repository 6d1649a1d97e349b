import pya

lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram7_256x32.lef",
    f"{platform}/lef/fakeram_256x64.lef",
]
gds_files = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# layout from the routed design, cells left as empty stand-ins
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2
# the keep-out's placement blockage would land on a layer the kit does not map
options.lefdef_config.produce_placement_blockages = False
layout = pya.Layout()
layout.read(def_file, options)

# cell geometry from the kit's GDS
for gds in gds_files:
    library = pya.Layout()
    library.read(gds)
    for cell in list(layout.each_cell()):
        if cell.is_ghost_cell() and library.has_cell(cell.name):
            cell.copy_tree(library.cell(cell.name))
            cell.ghost_cell = False

# The SRAM macros have no drawn view in the kit; they stay empty, as in every
# ASAP7 block that uses them.
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and not cell.name.startswith("fakeram")]
if empty:
    raise RuntimeError(f"cells without geometry: {', '.join(sorted(empty)[:10])}")

layout.write(out)
print(f"merge_gds: wrote {out}")
