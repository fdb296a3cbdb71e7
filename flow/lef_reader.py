"""Cells and layers of LEF files, as far as the layout checks and the scan tracer need them."""

LAYER_VALUES = ("TYPE", "DIRECTION", "WIDTH", "SPACING", "PITCH")


def read_lef(paths):
    """Each cell's class, size and output pins, and the first values of each layer."""
    cells = {}
    layers = {}
    for path in paths:
        cell = None
        layer = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    pin = None
                    cells[cell] = {"class": "", "width": 0.0, "height": 0.0, "outputs": set()}
                elif words[0] == "LAYER" and cell is None and len(words) == 2:
                    layer = words[1]
                    layers.setdefault(layer, {})
                elif words[0] == "END" and len(words) > 1 and words[1] in (cell, layer):
                    cell = None if words[1] == cell else cell
                    layer = None if words[1] == layer else layer
                elif cell and words[0] == "PIN":
                    pin = words[1].split("[")[0]
                elif cell and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    cells[cell]["outputs"].add(pin)
                elif cell and words[0] == "CLASS":
                    cells[cell]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif cell and words[0] == "SIZE":
                    cells[cell]["width"] = float(words[1])
                    cells[cell]["height"] = float(words[3])
                elif layer and words[0] in LAYER_VALUES and words[0].lower() not in layers[layer]:
                    value = words[1].rstrip(";")
                    layers[layer][words[0].lower()] = value if words[0] in ("TYPE", "DIRECTION") else float(value)
    return cells, layers


def routing_layers(layers):
    """Names of the routing layers, lowest first."""
    return [name for name, values in layers.items() if values.get("type") == "ROUTING"]
