# renders a GDS to a PNG: klayout -zz -r gds_image.py -rd gds=FILE -rd png=FILE
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 1500, 1000)
