# Slice layout picture

import klayout.db as db
import klayout.lay as lay

# Colors by kind: registers by unit, clock gates black, other cells grey
styles = {
    "channel": ("#fff3c4", "#e0c060"),
    "memory": ("#a0a0a0", "#404040"),
    "tap": ("#e8e8e8", "#e8e8e8"),
    "logic": ("#c8c8c8", "#c8c8c8"),
    "command": ("#9467bd", "#9467bd"),
    "accumulate": ("#d62728", "#d62728"),
    "solver": ("#ff7f0e", "#ff7f0e"),
    "min_sum": ("#1f77b4", "#1f77b4"),
    "llr_store": ("#2ca02c", "#2ca02c"),
    "gate": ("#000000", "#000000"),
    "pin": ("#000000", "#000000"),
    "die": ("#ffffff", "#000000"),
}

# Draw each outline on its kind's layer
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("oce_slice")
layers = {kind: picture.layer(index + 1, 0) for index, kind in enumerate(styles)}
counts = {}
with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        layer = layers.get(kind, layers["logic"])
        canvas.shapes(layer).insert(db.DBox(*map(float, corners)))
        counts[kind] = counts.get(kind, 0) + 1
print("Outlines: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))

# Render, back to front in the order above
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
for kind in ["die"] + [kind for kind in styles if kind != "die"]:
    fill, frame = styles[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"Wrote {png}")
