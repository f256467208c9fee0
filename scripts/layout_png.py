import klayout.db as db
import klayout.lay as lay

# klayout -zz -r layout_png.py -rd layout=DEF -rd image=PNG -rd lefs="TECH_LEF CELL_LEF ..."
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.zoom_fit()
# The image keeps the bank's proportions unless a size is given (-rd size=WIDTHxHEIGHT).
width, height = (int(value) for value in globals().get("size", "600x1170").split("x"))
view.save_image(image, width, height)
