#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py : top DEF and flow settings against the floorplan
# ============================================================================
"""Usage: check_top_floorplan.py DEF [SLICE_LEF [CONFIG_MK]]

SLICE_LEF defaults to the views that the top's run copied, CONFIG_MK to the
top's flow settings. Exits 1 and lists every miss, or prints the measured
channels and exits 0.
"""

import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
DEFAULT_LEF = ROOT / "build" / "top" / "slice_views" / "bonaire_slice.lef"
DEFAULT_CONFIG = ROOT / "flow" / "top" / "config.mk"

MAX_CHANNEL_UM = 12.0
TOP_LAYER = "M7"
WEST = ("N", "R0")
EAST = ("FN", "MY")
NORTH_END = re.compile(r"(req[01]_|commit_|s_axil_)")
MEDIA = re.compile(r"media(\d)_")

# Orientation of a DEF component as (x, y) of a master point, given the size
FLIPS = {
    "N": lambda x, y, w, h: (x, y),
    "FN": lambda x, y, w, h: (w - x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FS": lambda x, y, w, h: (x, h - y),
}


def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    components = {}
    for item in statements(text, "COMPONENTS"):
        fields = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", item)
        if place:
            components[fields[1]] = {"master": fields[2], "x": float(place.group(2)) / units,
                                     "y": float(place.group(3)) / units, "orient": place.group(4)}

    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+\s*LAYER\s+(\S+)", item)
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)", item)
        if place:
            pins[name] = {"layer": layer.group(1) if layer else None,
                          "x": float(place.group(2)) / units, "y": float(place.group(3)) / units}
    return die, components, pins


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"MACRO bonaire_slice(.*?)END bonaire_slice", text, re.S).group(1)
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro).groups())
    centres = {}
    for name, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", macro, re.S):
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if rect:
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            centres[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return width, height, centres


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check(def_path, lef_path, config_path):
    misses = []
    die, components, pins = read_def(def_path)
    width, height, centres = read_lef(lef_path)
    settings = read_config(config_path)

    # Slices and orientations
    slices = {}
    for index in range(8):
        name = f"u_slice{index}"
        part = components.get(name)
        if not part or part["master"] != "bonaire_slice":
            misses.append(f"{name}: not placed as bonaire_slice")
            continue
        wanted = WEST if index < 4 else EAST
        if part["orient"] not in wanted:
            misses.append(f"{name}: orientation {part['orient']}, wanted {wanted[1]}")
        slices[index] = part
    if len(slices) < 8:
        return misses, []

    # Columns, rows and channels
    channels = []
    for column in (0, 4):
        if any(abs(slices[column + row]["x"] - slices[column]["x"]) > 1e-3 for row in range(4)):
            misses.append(f"column of u_slice{column}: slices not lined up in x")
        for row in range(3):
            upper, lower = slices[column + row], slices[column + row + 1]
            channel = upper["y"] - (lower["y"] + height)
            channels.append(channel)
            if not 0 <= channel <= MAX_CHANNEL_UM + 1e-3:
                misses.append(f"channel under u_slice{column + row}: {channel:.3f} um, wanted 0 to {MAX_CHANNEL_UM}")
    west_edge = slices[0]["x"] + width
    east_edge = slices[4]["x"]
    if west_edge >= east_edge:
        misses.append("columns overlap, no spine between them")

    # Pass-through pins of neighbours at equal x
    def pin_x(index, pin):
        part = slices[index]
        local = centres.get(pin)
        if local is None:
            return None
        return part["x"] + FLIPS.get(part["orient"], FLIPS["N"])(*local, width, height)[0]

    for column in (0, 4):
        for row in range(3):
            for bit in (0, 287, 575):
                upper = pin_x(column + row, f"pt_out[{bit}]")
                lower = pin_x(column + row + 1, f"pt_in[{bit}]")
                if upper is None or lower is None or abs(upper - lower) > 1e-3:
                    misses.append(f"pt bit {bit}: u_slice{column + row} out and u_slice{column + row + 1} in not aligned")

    # Top pins
    for name, pin in pins.items():
        media = MEDIA.match(name)
        if media:
            index = int(media.group(1))
            part = slices[index]
            edge = die[0] if index < 4 else die[2]
            if abs(pin["x"] - edge) > 1.0:
                misses.append(f"{name}: not on the {'west' if index < 4 else 'east'} edge")
            if not part["y"] <= pin["y"] <= part["y"] + height:
                misses.append(f"{name}: not beside u_slice{index}")
        elif NORTH_END.match(name):
            if abs(pin["y"] - die[3]) > 1.0 or not west_edge <= pin["x"] <= east_edge:
                misses.append(f"{name}: not at the north end of the spine")
    for prefix in ("req0_valid", "commit_req", "s_axil_awvalid", "media0_valid", "media7_valid"):
        if prefix not in pins:
            misses.append(f"{prefix}: no placed pin")

    # Routing layers
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        misses.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, wanted {TOP_LAYER}")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        misses.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, wanted M1 or M2")

    return misses, channels


def main():
    if not 2 <= len(sys.argv) <= 4:
        print(__doc__.strip())
        return 2
    paths = sys.argv[1:] + [str(DEFAULT_LEF), str(DEFAULT_CONFIG)][len(sys.argv) - 2:]
    misses, channels = check(*paths)
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        print(f"check_top_floorplan: {len(misses)} misses")
        return 1
    print("check_top_floorplan: pass, channels " + " ".join(f"{value:.3f}" for value in channels) + " um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
