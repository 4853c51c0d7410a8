"""Routed wire use per layer inside a horizontal band, against the band's track capacity.

Run as: ODB=... Y_LOW=um Y_HIGH=um [LAYERS="M2 M3 M4 M5 M6"] openroad -python -no_init -exit scripts/band_use.py
A segment counts with its length inside the band, less its width (the router extends each end by half
a width). Capacity counts the tracks of each layer's preferred direction: even layers run horizontally.
"""
import os
import sys

import odb


def clipped(shape, low, high):
    if shape.getDX() >= shape.getDY():
        y = (shape.yMin() + shape.yMax()) / 2
        return shape.getDX() - shape.getDY() if low <= y <= high else 0
    top = min(shape.yMax() - shape.getDX() / 2, high)
    bottom = max(shape.yMin() + shape.getDX() / 2, low)
    return max(0, top - bottom)


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["ODB"])
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    low = float(os.environ["Y_LOW"]) * units
    high = float(os.environ["Y_HIGH"]) * units
    layers = os.environ.get("LAYERS", "M2 M3 M4 M5 M6").split()
    die = block.getDieArea()

    used = {layer: 0 for layer in layers}
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    continue
                name = shape.getTechLayer().getName()
                if name in used:
                    used[name] += clipped(shape, low, high)

    print("%-6s %12s %12s %7s" % ("layer", "capacity um", "routed um", "use"))
    for name in layers:
        layer = database.getTech().findLayer(name)
        grid = block.findTrackGrid(layer)
        if grid is None:
            print("band_use: FAIL no track grid on %s" % name)
            return 1
        if int(name[1:]) % 2 == 0:
            inside = [y for y in grid.getGridY() if low <= y <= high]
            capacity = len(inside) * (die.xMax() - die.xMin())
        else:
            capacity = len(grid.getGridX()) * (high - low)
        print("%-6s %12.0f %12.0f %6.1f%%" % (name, capacity / units, used[name] / units,
                                              100.0 * used[name] / capacity))
    return 0


sys.exit(main())
