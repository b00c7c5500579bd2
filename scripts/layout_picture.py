"""Writes a PNG picture of a layout, for the run records.

klayout -zz -r scripts/layout_picture.py -rd gds=LAYOUT.gds -rd lyp=LAYER_PROPERTIES.lyp -rd out=PICTURE.png
The optional -rd width=PIXELS sets the picture's width (default 1000); the height follows
the layout's aspect. The picture shows every layer that the layer properties make visible. KLayout ignores
sys.exit in a script, so a fault raises an error, which makes klayout exit with 1.
"""
import pya

settings = globals()
for name in ("gds", "lyp", "out"):
    if name not in settings:
        raise RuntimeError(f"layout_picture: -rd {name}= is missing")
width = int(settings.get("width", "1000"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
if box.empty() or box.width() <= 0:
    raise RuntimeError(f"layout_picture: {gds} has an empty top cell")
height = max(1, round(width * box.height() / box.width()))
if not view.save_image(out, width, height):
    raise RuntimeError(f"layout_picture: cannot write {out}")
print(f"layout_picture: {out}, {width} x {height} pixels of {box.width():.2f} x {box.height():.2f} um")
