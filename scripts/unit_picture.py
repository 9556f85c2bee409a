#!/usr/bin/env python3
# Placement picture by unit
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

import placement_by_unit as units

# Colours of the drawn groups, each drawn over the ones before it
GROUPS = [
    ('flow buffers', r'^(repair|hold|port) buffers$', 0xcccccc),
    ('engine 0', r'^g_engine\[0\]', 0xa6cee3),
    ('engine 1', r'^g_engine\[1\]', 0xb2df8a),
    ('engine 2', r'^g_engine\[2\]', 0xfdbf6f),
    ('engine 3', r'^g_engine\[3\]', 0xcab2d6),
    ('engine 4', r'^g_engine\[4\]', 0xfb9a99),
    ('engine 5', r'^g_engine\[5\]', 0xffff99),
    ('ingress', r'^u_ingress', 0x33a02c),
    ('clock tree', r'^clock tree$', 0x000000),
    ('config and timer', r'^(u_config_sync|u_frame_timer|u_\w*reset\w*|\(top\))$', 0x8c510a),
    ('egress FIFOs', r'^u_egress\.g_fifo', 0x1f78b4),
    ('egress merge, skid', r'^u_egress (merge)|^u_egress\.skid', 0x6a3d9a),
    ('egress outputs', r'^u_egress\.trk_', 0xe31a1c),
    ('APB slave', r'^u_apb_regs', 0xff7f00),
]
MACRO_COLOUR = 0xeeeeee
BAND_COLOUR = 0x666666
# Width drawn, the die and the legend beside it, in um
WIDTH_UM = 470.0


def label(text, x, y):
    """A text centred on y."""
    shape = db.DText(text, db.DTrans(db.DVector(x, y)))
    shape.valign = db.VAlign.VAlignCenter
    return shape


def main():
    parser = argparse.ArgumentParser(description='Draw a placed DEF coloured by unit, with a legend.')
    parser.add_argument('def_file')
    parser.add_argument('png_file')
    parser.add_argument('--width', type=int, default=700)
    parser.add_argument('--title', help='first line of the legend, by default the name of the DEF')
    args = parser.parse_args()

    # Read and attribute
    print('unit_picture: reading %s' % args.def_file, flush=True)
    masters = units.read_lefs()
    design = units.read_def(args.def_file)
    rows, _ = units.attribute(design, masters)

    # Build a layout with one layer for each group
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('PICTURE')
    layers = [layout.layer(index + 10, 0) for index in range(len(GROUPS))]
    macro_layer = layout.layer(1, 0)
    band_layer = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)
    patterns = [re.compile(pattern) for _, pattern, _ in GROUPS]

    # Draw the cells
    drawn = 0
    for name, cell in design.cells.items():
        if cell.x is None:
            continue
        master = masters[cell.master]
        box = db.DBox(cell.x, cell.y, cell.x + master.width, cell.y + master.height)
        if master.kind == 'BLOCK':
            top.shapes(macro_layer).insert(box)
            continue
        for layer, pattern in zip(layers, patterns):
            if pattern.search(rows[name]):
                top.shapes(layer).insert(box)
                drawn += 1
                break

    # Draw the pins of each port group in the colour of its unit
    for name, (direction, x, y) in design.ports.items():
        group = 'egress outputs' if name.startswith('trk_') else 'APB slave' if name.startswith('apb_') else None
        if group is None or x is None:
            continue
        index = [text for text, _, _ in GROUPS].index(group)
        top.shapes(layers[index]).insert(db.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))

    # Mark the die and the south band
    die = design.die
    band = units.SOUTH_BAND
    for y in (die[1], die[3]):
        top.shapes(band_layer).insert(db.DBox(die[0], y - 0.3, die[2], y + 0.3))
    for x in (die[0], die[2]):
        top.shapes(band_layer).insert(db.DBox(x - 0.3, die[1], x + 0.3, die[3]))
    for x in range(int(die[0]), int(die[2]), 6):
        top.shapes(band_layer).insert(db.DBox(x, band[1] - 0.3, x + 3, band[1] + 0.3))
    top.shapes(text_layer).insert(label('south band', die[2] + 4, band[1]))

    # Write the legend beside the die
    left = die[2] + 14
    y = die[3] - 8
    title = args.title or os.path.basename(args.def_file)
    top.shapes(text_layer).insert(label(title, left, y))
    y -= 14
    entries = [(text, layer) for (text, _, _), layer in zip(GROUPS, layers)]
    entries.append(('SRAM macros', macro_layer))
    for text, layer in reversed(entries):
        top.shapes(layer).insert(db.DBox(left, y - 3, left + 6, y + 3))
        top.shapes(text_layer).insert(label(text, left + 10, y))
        y -= 12

    # Render offscreen
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-color', '#000000')
    view.set_config('text-font', '0')
    styles = [(text_layer, 0x000000, 0x000000), (band_layer, BAND_COLOUR, BAND_COLOUR)]
    styles += [(layer, colour, colour) for layer, (_, _, colour) in reversed(list(zip(layers, GROUPS)))]
    styles.append((macro_layer, MACRO_COLOUR, 0x999999))
    for layer, fill, frame in styles:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = '%d/%d@1' % (info.layer, info.datatype)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height_um = die[3] - die[1] + 10
    height = int(args.width * height_um / WIDTH_UM)
    view.save_image_with_options(args.png_file, args.width, height, 0, 1, 0,
                                 db.DBox(die[0] - 5, die[1] - 5, die[0] - 5 + WIDTH_UM, die[3] + 5), False)
    print('unit_picture: %d cells drawn, wrote %s' % (drawn, args.png_file))
    return 0


if __name__ == '__main__':
    sys.exit(main())
