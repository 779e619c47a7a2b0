# ============================================================================
# write_gds.py    GDS of the routed block from its DEF
# ============================================================================
#
# klayout -b -r scripts/write_gds.py -rd def_file=DEF -rd gds=GDS -rd platform=DIR

import os

import klayout.db as db

platform = platform  # noqa: F821, given by -rd
source = def_file  # noqa: F821
target = gds  # noqa: F821

# ----------------------------------------------------------------------------
# Technology and views
# ----------------------------------------------------------------------------

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology names its LEF relative to the flow's folder, so the views are
# given here with full paths, or the vias of the DEF would be lost.
lef_dir = os.path.join(platform, "lef")
lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, name)
    for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
        "fakeregfile_64x64.lef",
        "fakeram_256x64.lef",
    )
]

# Standard cells come from the kit's GDS. The SRAMs have none and stay empty
# cells, as the kit gives them.
gds_dir = os.path.join(platform, "gds")
lefdef.macro_layout_files = [
    os.path.join(gds_dir, name)
    for name in (
        "asap7sc7p5t_28_R_220121a.gds",
        "asap7sc7p5t_28_L_220121a.gds",
        "asap7sc7p5t_28_SL_220121a.gds",
    )
]
lefdef.macro_resolution_mode = 0

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(source, options)
top = layout.top_cell()
print(f"write_gds: top {top.name}, {layout.cells()} cells")
layout.write(target)
