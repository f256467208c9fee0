import fnmatch

import klayout.db as db
import klayout.lay as lay

# klayout -zz -r layout_png.py -rd layout=DEF -rd image=PNG -rd lefs="TECH_LEF CELL_LEF ..."
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView(True)
index = view.load_layout(layout, options, True)
view.max_hier()

# Instances of the masters named by -rd skip="FILLER* DECAP*" are deleted before drawing, because fill covers every
# free site and hides the cells, repeaters and pins beneath it.
patterns = globals().get("skip", "").split()
if patterns:
    design = view.cellview(index).layout()
    top = view.cellview(index).cell
    for instance in list(top.each_inst()):
        name = design.cell(instance.cell_index).name
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            instance.delete()

# -rd layers="OUTLINE M1 *.PIN" draws only the layers whose names match, to keep the upper straps off the cells.
shown = globals().get("layers", "").split()
if shown:
    design = view.cellview(index).layout()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        if properties.layer_index() >= 0:
            name = design.get_info(properties.layer_index()).name
            properties.visible = any(fnmatch.fnmatchcase(name, pattern) for pattern in shown)
        node.next()

# -rd window=X1,Y1,X2,Y2 in um shows a part of the layout, else all of it.
if "window" in globals():
    x1, y1, x2, y2 = (float(value) for value in window.split(","))
    view.zoom_box(db.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()

# The image keeps the bank's proportions unless a size is given (-rd size=WIDTHxHEIGHT).
width, height = (int(value) for value in globals().get("size", "600x1170").split("x"))
view.save_image(image, width, height)
