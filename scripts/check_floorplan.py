#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import math
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")
CELL_LEFS = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
VERTICAL_LAYERS = {"M1", "M3", "M5", "M7", "M9"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = []


def check(passed, text):
    print(("pass  " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^set (\w+) (.*)$", line.strip())
            if match:
                value = match.group(2)
                expression = re.match(r"^\[expr \{(.*)\}\]$", value)
                if expression:
                    value = str(eval(expression.group(1), {"__builtins__": {}}))
                settings[match.group(1)] = value.strip("{}")
    return settings


def read_sizes():
    sizes = {}
    for path in CELL_LEFS:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as file:
        text = file.read()
    layout = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout["units"] = units
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout["die"] = die

    # Rows give the core
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)
    xs = [float(x) / units for x, _, _, _ in rows]
    ys = [float(y) / units for _, y, _, _ in rows]
    ends = [(float(x) + int(count) * float(step)) / units for x, _, count, step in rows]
    layout["core"] = (min(xs), min(ys), max(ends), max(ys) + 0.27) if rows else None

    # Components
    layout["cells"] = re.findall(r"^\s+- (\S+) (\S+)", section(text, "COMPONENTS"), re.M)

    # Pins with layer and place
    pins = []
    for block in section(text, "PINS").split(";"):
        name = re.search(r"- (\S+) \+ NET", block)
        if not name:
            continue
        special = "+ SPECIAL" in block or "USE POWER" in block or "USE GROUND" in block
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        for layer, x1, y1, x2, y2 in re.findall(r"LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            pins.append({
                "name": name.group(1).replace("\\", ""),
                "special": special,
                "layer": layer,
                "x": float(place.group(1)) / units if place else None,
                "y": float(place.group(2)) / units if place else None,
                "box": [float(value) / units for value in (x1, y1, x2, y2)],
            })
    layout["pins"] = pins

    # Blockages
    layout["blockages"] = [
        (layer, [float(value) / units for value in box])
        for layer, *box in re.findall(r"- LAYER (\S+).*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section(text, "BLOCKAGES"))
    ]

    # Supply stripes
    stripes = []
    for net, body in re.findall(r"^\s+- (\S+) .*?\n(.*?);", section(text, "SPECIALNETS"), re.S | re.M):
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(M\d) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body):
            stripes.append((net, layer, float(width) / units,
                            [float(value) / units for value in (x1, y1, x2, y2)]))
    layout["stripes"] = stripes
    layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", section(text, "SPECIALNETS")))

    # Signal nets as lists of instance pins and ports
    nets = {}
    for name, body in re.findall(r"^\s+- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    layout["nets"] = nets
    layout["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", section(text, "NETS")))
    return layout


def trace_chains(layout, chains):
    masters = dict((name.replace("\\", ""), master) for name, master in layout["cells"])
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    repeaters = {name for name, master in masters.items() if re.match(r"^(BUF|INV|HB)", master)}
    net_of_pin = {}
    for net, members in layout["nets"].items():
        for member in members:
            net_of_pin[member] = net

    # Follow each net through buffers and inverters that repair put in, to the next scan input or port
    def next_stage(net, chain):
        reached, pending, visited = [], [net], set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in layout["nets"][current]:
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    reached.append(("PIN", pin))
                elif pin == "SI" and inst in scan_flops:
                    reached.append((inst, pin))
                elif inst in repeaters and pin == "A" and (inst, "Y") in net_of_pin:
                    pending.append(net_of_pin[(inst, "Y")])
        return reached

    found = []
    for chain in range(chains):
        net = net_of_pin.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        members = set()
        complete = False
        while net is not None:
            reached = next_stage(net, chain)
            if ("PIN", f"scan_out[{chain}]") in reached:
                complete = True
                break
            flops = [inst for inst, pin in reached if inst != "PIN" and inst not in members]
            if len(flops) != 1:
                break
            members.add(flops[0])
            length += 1
            net = net_of_pin.get((flops[0], "QN"))
        found.append((chain, complete, length, members))
    return scan_flops, found


# Top: tiles, banks and feature macros as placed, halos, channels, rows, pins, grid and chains

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MY90", "FW": "MX90"}


def read_lef_macros(path):
    macros = {}
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
            elif macro and words[:1] == ["SIZE"]:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["RECT"] and pin not in macros[macro]["pins"]:
                macros[macro]["pins"][pin] = [float(value) for value in words[1:5]]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def placed_components(path, units):
    with open(path) as file:
        text = file.read()
    placed = {}
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", section(text, "COMPONENTS"), re.M | re.S):
        placed[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, DEF_ORIENT[orient])
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
    return placed, rows


def box_of(x, y, orient, size):
    width, height = size if orient in ("R0", "R180", "MX", "MY") else size[::-1]
    return (x, y, x + width, y + height)


def pin_x(placed_x, orient, size, pin):
    center = (pin[0] + pin[2]) / 2
    return placed_x + (size[0] - center if orient in ("MY", "R180") else center)


def check_top(args, settings):
    glob = lambda name, patterns: any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)
    check(settings["signal_layers"].split("-")[-1] == "M7", f"signal layers {settings['signal_layers']}")
    check(float(settings["tile_gap"]) <= 12.0, f"channel between tiles set to {settings['tile_gap']} um")
    check(10.0 <= float(settings["bank_channel"]) <= 15.0, f"bank channel set to {settings['bank_channel']} um")
    check(float(settings["row_min_width"]) >= 14.0, f"shortest row set to {settings['row_min_width']} um")
    check(int(settings["chains"]) == 32, f"chains set to {settings['chains']}")

    # Macro views
    macros = read_lef_macros(os.path.join(args.build, settings["tile_master"], "views", "abstract.lef"))
    for name in (settings["bank_master"], settings["feature_master"]):
        macros.update(read_lef_macros(os.path.join(LEF_DIR, f"{name}.lef")))
    tile_size = macros[settings["tile_master"]]["size"]
    halo = float(settings["macro_halo"])

    path = os.path.join(args.build, args.level, "place", "layout.def")
    print(f"placed layout {path}")
    layout = read_def(path)
    placed, rows = placed_components(path, layout["units"])
    x1, y1, x2, y2 = layout["die"]
    by_master = lambda master: sorted(name for name, value in placed.items() if value[0] == master)
    tiles = by_master(settings["tile_master"])
    banks = by_master(settings["bank_master"])
    features = by_master(settings["feature_master"])
    check(len(tiles) == 8 and len(banks) == 8 and len(features) == 4,
          f"{len(tiles)} tiles, {len(banks)} banks and {len(features)} feature macros placed")

    # Tiles: south row R0, north row mirrored, columns in index order, channels at most 12 um
    columns = int(settings["tile_columns"])
    index_of = {name: int(re.search(r"(\d+)$", name).group(1)) for name in tiles}
    for name in tiles:
        orient = placed[name][3]
        wanted = "R0" if index_of[name] < columns else "MX"
        check(orient == wanted, f"{name} {orient}, pins toward the spine")
    for row in (0, 1):
        members = sorted((placed[name][1], name) for name in tiles if index_of[name] // columns == row)
        check([index_of[name] % columns for _, name in members] == list(range(columns)),
              f"row {row} tiles numbered from the west")
        gaps = [right[0] - (left[0] + tile_size[0]) for left, right in zip(members, members[1:])]
        check(all(0.0 < gap <= 12.0 for gap in gaps), f"row {row} channels {', '.join(f'{gap:.2f}' for gap in gaps)} um")

    # Banks: owner by read data, orientation, pin-edge channel of 10 to 15 um under the tile's bank pins
    net_of_pin = {}
    for net, members in layout["nets"].items():
        for member in members:
            net_of_pin[member] = net
    owner = {}
    for bank in banks:
        net = net_of_pin.get((bank, "rd_out[0]"))
        tiles_on_net = [inst for inst, _ in layout["nets"].get(net, []) if inst in index_of]
        check(len(tiles_on_net) == 1, f"{bank} read data reaches {' '.join(tiles_on_net) or 'no tile'}")
        if tiles_on_net:
            owner[index_of[tiles_on_net[0]]] = bank
    bank_size = macros[settings["bank_master"]]["size"]
    bank_pins = [pin for pin, shape in macros[settings["tile_master"]]["pins"].items()
                 if glob(pin.split("[")[0] + ("*" if "[" in pin else ""), settings["bank_tile_pins"].split())]
    for column in range(columns):
        south, north = owner.get(column), owner.get(column + columns)
        if south is None or north is None:
            check(False, f"column {column} has both banks")
            continue
        check(placed[south][3] == "MY", f"{south} {placed[south][3]}, pins east and read data south")
        check(placed[north][3] == "MX", f"{north} {placed[north][3]}, pins west and read data north")
        left = box_of(*placed[south][1:], bank_size)[2]
        right = placed[north][1]
        check(10.0 <= right - left <= 15.0, f"column {column} bank channel {right - left:.2f} um")
        tile = next(name for name in tiles if index_of[name] == column)
        xs = [pin_x(placed[tile][1], placed[tile][3], tile_size, macros[settings["tile_master"]]["pins"][pin]) for pin in bank_pins]
        check(xs and left <= min(xs) and max(xs) <= right,
              f"column {column} bank pins from {min(xs):.2f} to {max(xs):.2f} um over the channel")

    # Feature macros: never turned, pin edges facing each other
    feature_size = macros[settings["feature_master"]]["size"]
    middle = sum(placed[name][1] for name in features) / len(features)
    for name in features:
        orient = placed[name][3]
        pins_east = orient in ("MY", "R180")
        check(orient in ("R0", "MX", "MY", "R180") and pins_east == (placed[name][1] < middle),
              f"{name} {orient}, pin edge toward the blend strip")

    # Halos: no cell within the halo of a macro, and no row shorter than the least width
    boxes = [box_of(*placed[name][1:], macros[placed[name][0]]["size"]) for name in tiles + banks + features]
    sizes = read_sizes()
    inside = []
    for name, (master, x, y, orient) in placed.items():
        if master not in sizes:
            continue
        cell = box_of(x, y, orient, sizes[master])
        for bx1, by1, bx2, by2 in boxes:
            if cell[0] < bx2 + halo - 0.001 and cell[2] > bx1 - halo + 0.001 and cell[1] < by2 + halo - 0.001 and cell[3] > by1 - halo + 0.001:
                inside.append(name)
                break
    check(not inside, f"no cell within {halo} um of a macro" + (f" ({' '.join(inside[:5])})" if inside else ""))
    short = [row for row in rows if row[2] < float(settings["row_min_width"]) - 0.001]
    check(not short, f"{len(rows)} rows, none shorter than {settings['row_min_width']} um")

    # Pins on their edges, on horizontal layers
    signal_pins = [pin for pin in layout["pins"] if not pin["special"]]
    for side, edge in (("west_pins", x1), ("east_pins", x2)):
        patterns = settings[side].split()
        members = [pin for pin in signal_pins if glob(pin["name"], patterns)]
        off = [pin["name"] for pin in members if pin["x"] is None or abs(pin["x"] - edge) > 0.2]
        check(members and not off, f"{len(members)} {side.replace('_', ' ')} on their edge" + (f" (not {' '.join(off[:5])})" if off else ""))
    tile_edge = settings["tile_scan_pins"].split()
    crosswise = [pin["name"] for pin in signal_pins if pin["layer"] in VERTICAL_LAYERS and not glob(pin["name"], tile_edge)]
    check(not crosswise, "west and east pins on horizontal layers" + (f" (not {' '.join(crosswise[:5])})" if crosswise else ""))

    # Scan inputs on M7 at the die's outer edge across their tile, chain c at tile c/4
    for pin in signal_pins:
        match = re.fullmatch(r"scan_in\[(\d+)\]", pin["name"])
        if not match:
            continue
        tile = next((name for name in tiles if index_of[name] == int(match.group(1)) // 4), None)
        tx1, ty1, tx2, ty2 = box_of(*placed[tile][1:], tile_size)
        px, py = (pin["box"][0] + pin["box"][2]) / 2 + pin["x"], (pin["box"][1] + pin["box"][3]) / 2 + pin["y"]
        edge = y1 if ty1 - y1 < y2 - ty2 else y2
        check(pin["layer"] == settings["tile_scan_layer"] and tx1 <= px <= tx2 and abs(py - edge) <= 0.5,
              f"{pin['name']} on {pin['layer']} at ({px:.2f}, {py:.2f}) um, on the die's edge beyond {tile}")

    # No supply strap of the top below M7 over a tile, so that the tiles' M6 bands stay free for its buses
    for name in tiles:
        tx1, ty1, tx2, ty2 = box_of(*placed[name][1:], tile_size)
        low = [layer for _, layer, _, box in layout["stripes"]
               if LAYER_ORDER.index(layer) < LAYER_ORDER.index("M7")
               and box[0] < tx2 - 0.001 and box[2] > tx1 + 0.001 and box[1] < ty2 - 0.001 and box[3] > ty1 + 0.001]
        check(not low, f"{name} has no strap of the top below M7" + (f" ({' '.join(sorted(set(low)))})" if low else ""))

    # M7 straps over every tile at most 10 um apart for each rail
    for name in tiles:
        tx1, _, tx2, _ = box_of(*placed[name][1:], tile_size)
        for net in ("VDD", "VSS"):
            xs = sorted((box[0] + box[2]) / 2 for strap_net, layer, _, box in layout["stripes"]
                        if strap_net == net and layer == "M7" and tx1 <= (box[0] + box[2]) / 2 <= tx2)
            gaps = [right - left for left, right in zip([tx1] + xs, xs + [tx2])]
            check(xs and max(gaps) <= 10.0, f"{name} {net} M7 straps, widest gap {max(gaps) if xs else 0:.2f} um")

    # Chains: scan_in[c] through tile c/4's chains 2k and 2k+1, then the top's own flops, to scan_out[c]
    masters = {name.replace("\\", ""): master for name, master in layout["cells"]}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    repeaters = {name for name, master in masters.items() if re.match(r"^(BUF|INV|HB)", master)}

    def reached(net, chain):
        found, pending, visited = [], [net], set()
        while pending:
            current = pending.pop()
            if current in visited or current not in layout["nets"]:
                continue
            visited.add(current)
            for inst, pin in layout["nets"][current]:
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    found.append(("PIN", pin))
                elif (pin == "SI" and inst in scan_flops) or (inst in index_of and pin.startswith("scan_in[")):
                    found.append((inst, pin))
                elif inst in repeaters and pin == "A" and (inst, "Y") in net_of_pin:
                    pending.append(net_of_pin[(inst, "Y")])
        return found

    # A chain's tail flop lies next to its scan output, within this Manhattan distance
    reach = 80.0
    port_place = {pin["name"]: ((pin["box"][0] + pin["box"][2]) / 2 + pin["x"], (pin["box"][1] + pin["box"][3]) / 2 + pin["y"])
                  for pin in layout["pins"] if pin["x"] is not None}
    distance = lambda flop, port: abs(placed[flop][1] - port_place[port][0]) + abs(placed[flop][2] - port_place[port][1])

    stitched = set()
    for chain in range(int(settings["chains"])):
        tile = next((name for name in tiles if index_of[name] == chain // 4), None)
        k = chain % 4
        net = net_of_pin.get(("PIN", f"scan_in[{chain}]"))
        hops, flops, complete = [], 0, False
        sequence = []
        while net is not None:
            stages = reached(net, chain)
            if ("PIN", f"scan_out[{chain}]") in stages:
                complete = True
                break
            if len(stages) != 1:
                break
            inst, pin = stages[0]
            sequence.append(inst)
            if inst in index_of:
                hops.append((inst, pin))
                net = net_of_pin.get((inst, pin.replace("scan_in", "scan_out")))
            else:
                if inst in stitched:
                    break
                stitched.add(inst)
                flops += 1
                net = net_of_pin.get((inst, "QN"))
        wanted = [(tile, f"scan_in[{2 * k}]"), (tile, f"scan_in[{2 * k + 1}]")]
        check(complete and hops == wanted and flops > 0,
              f"chain {chain}: through {tile} chains {2 * k} and {2 * k + 1} and {flops} flops of the top")
        # The scan input reaches the tile's first chain through repeaters alone, as the RTL joins them
        first, last = (sequence[0], sequence[-1]) if sequence else (None, None)
        check(first == tile, f"chain {chain}: scan_in[{chain}] drives {tile} scan_in[{2 * k}] with no flop between")
        tail = distance(last, f"scan_out[{chain}]") if complete and last not in index_of else math.inf
        check(tail <= reach, f"chain {chain}: tail flop {tail:.1f} um from scan_out[{chain}]")
    check(stitched == scan_flops and not any(master.startswith("DFF") for master in masters.values()),
          f"{len(stitched)} of {len(scan_flops)} scan flops of the top are on a chain, and no plain flop")

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build/impl")
    parser.add_argument("--settings", help="level settings, default flow/LEVEL.tcl")
    args = parser.parse_args()
    settings_path = args.settings or f"flow/{args.level}.tcl"
    stage = lambda name: os.path.join(args.build, args.level, name, "layout.def")

    print(f"settings {settings_path}")
    settings = read_settings(settings_path)
    if args.level == "fpi_top":
        return check_top(args, settings)
    check(math.isclose(float(settings["utilization"]), 0.58), f"starting utilization set to {settings['utilization']}")
    check(math.isclose(float(settings["aspect"]), 1.5), f"aspect set to {settings['aspect']}")
    check(math.isclose(float(settings["band_share"]), 1 / 3, rel_tol=1e-3), f"M6 band share set to {float(settings['band_share']):.3f}")
    check(int(settings["chains"]) == 8, f"chains set to {settings['chains']}")
    top_signal = settings["signal_layers"].split("-")[-1]
    check(LAYER_ORDER.index(top_signal) <= LAYER_ORDER.index("M6"), f"signal layers {settings['signal_layers']}")

    # Outline and starting utilization, from the swapped netlist before placement
    print(f"layout after the scan swap {stage('scan')}")
    swapped = read_def(stage("scan"))
    x1, y1, x2, y2 = swapped["die"]
    aspect = (x2 - x1) / (y2 - y1)
    check(abs(aspect - 1.5) <= 0.005 * 1.5 and x2 - x1 > y2 - y1, f"outline {x2 - x1:.3f} x {y2 - y1:.3f} um, aspect {aspect:.4f}")
    sizes = read_sizes()
    area = sum(sizes[master][0] * sizes[master][1] for _, master in swapped["cells"]
               if not PHYSICAL.match(master) and master in sizes)
    unknown = sorted({master for _, master in swapped["cells"] if master not in sizes})
    check(not unknown, "every cell has a size" + (f" (none for {' '.join(unknown[:5])})" if unknown else ""))
    cx1, cy1, cx2, cy2 = swapped["core"]
    utilization = area / ((cx2 - cx1) * (cy2 - cy1))
    check(abs(utilization - 0.58) <= 0.01, f"starting utilization {100 * utilization:.1f}% of the core, cells at scan size")

    # Placed layout
    print(f"placed layout {stage('place')}")
    placed = read_def(stage("place"))
    x1, y1, x2, y2 = placed["die"]
    signal_pins = [pin for pin in placed["pins"] if not pin["special"]]
    check(len(signal_pins) > 0, f"{len(signal_pins)} signal pins")
    off_edge = [pin["name"] for pin in signal_pins if pin["y"] is None or abs(pin["y"] - y2) > 0.2]
    check(not off_edge, "signal pins only on the north edge" + (f" (not {' '.join(off_edge[:5])})" if off_edge else ""))
    crosswise = [pin["name"] for pin in signal_pins if pin["layer"] not in VERTICAL_LAYERS]
    check(not crosswise, "signal pins on vertical layers" + (f" (not {' '.join(crosswise[:5])})" if crosswise else ""))

    # M6 band
    band_bottom = y2 - (y2 - y1) * float(settings["band_share"])
    in_band = [pin["name"] for pin in signal_pins if pin["layer"] == "M6"]
    check(not in_band, "no signal pin on M6" + (f" ({' '.join(in_band[:5])})" if in_band else ""))
    covered = any(layer == "M6" and box[0] <= x1 + 0.01 and box[2] >= x2 - 0.01
                  and box[1] <= band_bottom + 0.01 and box[3] >= y2 - 0.01
                  for layer, box in placed["blockages"])
    check(covered, f"M6 band from y = {band_bottom:.2f} um is closed to signal routing")
    pitch = float(dict(zip(*[iter(settings["m6_strap"].split())] * 2))["-pitch"])
    for net in ("VDD", "VSS"):
        levels = sorted(box[1] for name, layer, _, box in placed["stripes"] if name == net and layer == "M6" and box[1] >= band_bottom)
        gaps = [upper - lower for lower, upper in zip(levels, levels[1:])]
        check(all(gap >= pitch - 0.01 for gap in gaps),
              f"{net} has {len(levels)} M6 straps in the band, none closer than the base pitch of {pitch} um")

    # Layers
    used = placed["special_layers"] | placed["wire_layers"] | {pin["layer"] for pin in placed["pins"]}
    above = sorted(layer for layer in used if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M6"))
    check(not above, "nothing above M6" + (f" (found {' '.join(above)})" if above else ""))

    # Scan chains
    scan_flops, chains = trace_chains(placed, int(settings["chains"]))
    check(len(scan_flops) > 0 and not any(master.startswith("DFF") for _, master in placed["cells"]),
          f"{len(scan_flops)} scan flops and no plain flop")
    stitched = set()
    for chain, complete, length, members in chains:
        check(complete and length > 0, f"chain {chain}: scan_in[{chain}] to scan_out[{chain}] through {length} flops")
        stitched |= members
    check(stitched == scan_flops, f"{len(stitched)} of {len(scan_flops)} scan flops are on a chain")

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
