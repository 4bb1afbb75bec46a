#!/usr/bin/env python3
"""Placement picture of a DEF, drawn by KLayout with the kit's layer colours."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

# With --spares, each spare cluster (cells named spare_K_*) is marked by a square around it
arguments = [argument for argument in sys.argv[1:] if argument != "--spares"]
spares = len(arguments) != len(sys.argv) - 1
definition, picture = arguments[0], arguments[1]
lefs = [os.path.abspath(path) for path in arguments[2:]]
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")

# Read the DEF over the LEF views, so that cells and macros show their outlines
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (189/0)"
layout = db.Layout()
layout.read(definition, options)

# Draw every layer with the kit's colours, cells as their outlines only
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(definition, options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
markers = []
if spares:
    clusters = {}
    # The DEF reader keeps instance names as properties only on request, so read the clusters from the DEF itself
    scale = None
    with open(definition) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS"):
                break
            fields = line.split()
            if (len(fields) >= 8 and fields[0] == "-" and fields[1].startswith("spare_") and "(" in fields
                    and ("FIXED" in fields or "PLACED" in fields)):
                cluster = fields[1].split("_")[1]
                at = fields.index("(")
                x, y = float(fields[at + 1]) / scale, float(fields[at + 2]) / scale
                box = clusters.setdefault(cluster, [x, y, x, y])
                clusters[cluster] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
    half = 12.0 if layout.top_cell().dbbox().width() < 1000 else 30.0
    for x1, y1, x2, y2 in clusters.values():
        marker = lay.Marker(view)
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        marker.set(db.DBox(cx - half, cy - half, cx + half, cy + half))
        marker.color = 0xff0000
        marker.frame_color = 0xff0000
        marker.line_width = 3
        marker.dither_pattern = 1
        markers.append(marker)
    print(f"layout_image: {len(clusters)} spare clusters marked")
print(f"layout_image: {layout.top_cell().name} to {picture}")
view.save_image(picture, 1600, 1600)
