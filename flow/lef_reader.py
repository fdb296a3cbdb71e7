"""Cells and layers of LEF files, as far as the layout checks and the scan tracer need them."""

LAYER_VALUES = ("TYPE", "DIRECTION", "WIDTH", "SPACING", "PITCH")


def read_lef(paths):
    """Each cell's class, size and output pins, the first values of each layer,
    and each layer's spacing by wire width."""
    cells = {}
    layers = {}
    for path in paths:
        cell = None
        layer = None
        pin = None
        spacing_table = False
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
                    layers.setdefault(layer, {"spacing_by_width": []})
                elif words[0] == "END" and len(words) > 1 and words[1] in (cell, layer):
                    cell = None if words[1] == cell else cell
                    layer = None if words[1] == layer else layer
                    spacing_table = False
                elif layer and words[0] == "SPACINGTABLE":
                    spacing_table = True
                    layers[layer]["spacing_by_width"] = []
                elif layer and spacing_table and words[0] == "WIDTH":
                    layers[layer]["spacing_by_width"].append((float(words[1]), float(words[2].rstrip(";"))))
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
                values = [word.rstrip(";") for word in words[1:] if word != ";"]
                if (layer and not spacing_table and words[0] == "SPACING" and len(values) == 1
                        and not layers[layer]["spacing_by_width"]):
                    layers[layer]["spacing_by_width"] = [(0.0, float(values[0]))]
    return cells, layers


def routing_layers(layers):
    """Names of the routing layers, lowest first."""
    return [name for name, values in layers.items() if values.get("type") == "ROUTING"]
