"""Share of the M6 and M7 tracks that the power straps take.

A track is taken when a wire of minimum width on it would sit closer to a strap
than the spacing that the strap's width asks for in the layer's spacing table.
The floorplan's power grid step counts the same way in its own guard.
"""

import re

from power_sources import special_wires

STRAP_SHARE = 0.25
STRAP_LAYERS = ("M6", "M7")


def spacing_for_width(layer, width):
    """Spacing that a wire of this width asks for (the layer's spacing table)."""
    return max((spacing for above, spacing in layer["spacing_by_width"] if width >= above - 1e-9), default=0.0)


def layer_tracks(text, name, horizontal, low, high):
    """Track positions (um) of a layer inside [low, high], from a DEF's TRACKS statements."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    axis = "Y" if horizontal else "X"
    tracks = set()
    for words in (line.split() for line in text.splitlines() if line.startswith("TRACKS ")):
        if words[1] == axis and words[-2] == name:
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            tracks.update(start + index * step for index in range(count))
    return [track / units for track in sorted(tracks) if low - 1e-9 <= track / units <= high + 1e-9]


def strap_share(def_path, name, layer, core):
    """(taken tracks, tracks, straps) of one layer over the core (x1, y1, x2, y2 in um)."""
    horizontal = layer["direction"] == "HORIZONTAL"
    low, high = (core[1], core[3]) if horizontal else (core[0], core[2])
    tracks = layer_tracks(open(def_path).read(), name, horizontal, low, high)
    spans = []
    for boxes in special_wires(def_path, name).values():
        for x1, y1, x2, y2 in boxes:
            across = (y1, y2) if horizontal else (x1, x2)
            along = (x2 - x1) if horizontal else (y2 - y1)
            if along <= across[1] - across[0]:
                continue
            reach = spacing_for_width(layer, across[1] - across[0]) + layer["width"] / 2
            spans.append((across[0] - reach, across[1] + reach))
    taken = sum(1 for track in tracks if any(lower + 1e-6 < track < upper - 1e-6 for lower, upper in spans))
    return taken, len(tracks), len(spans)
