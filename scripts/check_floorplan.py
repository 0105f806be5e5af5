#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

LANE_NAME = re.compile(r"^g_lane\\?\[(\d+)\\?\]")
BUFFER = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")   # hold repair puts delay cells on scan paths
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
TIERS = ["north_edge_tier", "north_inner_tier", "south_edge_tier", "south_inner_tier"]
ORIENT_PIN_EDGE = {"N": "south", "FS": "north", "S": "north", "FN": "south"}
DIE_PORT_SIDES = [
    ("score_*", "north"),
    ("dma_in_*", "west"),
    ("dma_out_*", "east"),
    ("ring_*", "south"),
    ("det_*", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("dma_rst_n", "south"),
    ("scan_*", "south"),
]
ROUTING_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# SETTINGS
def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)\s*$", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value.strip("{}").split()
            continue
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


# LEF
def read_lef(path, macros):
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        kind = re.search(r"CLASS (\w+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
            pin_name, pin_body = pin.groups()
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            use = re.search(r"USE (\w+)", pin_body)
            rects = [tuple(map(float, r)) for r in re.findall(
                r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)]
            pins[pin_name] = {
                "direction": direction.group(1) if direction else "INOUT",
                "use": use.group(1) if use else "SIGNAL",
                "rects": rects,
            }
        macros[name] = {
            "class": kind.group(1) if kind else "CORE",
            "size": tuple(map(float, size.groups())) if size else (0.0, 0.0),
            "pins": pins,
        }


# DEF
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {},
              "special": defaultdict(list), "regions": {}, "groups": {}}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "direction": direction.group(1) if direction else "INOUT",
            "special": "+ SPECIAL" in entry,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"- (\S+)", entry)
        if match:
            # connections come before any wiring of a routed net
            connections = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE)\b", entry)[0]
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", connections)
            if "+ ROUTED" in entry:
                design["routed"] = True

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"- (\S+)", entry)
            if not match:
                continue
            for wire in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
                layer, width, shape, x0, y0, x1, y1 = wire.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                design["special"][match.group(1)].append(
                    (layer, int(width) / units, shape, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
            design["special"][match.group(1) + ":text"] = entry

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(1)):
            design["regions"][match.group(1)] = [int(v) / units for v in match.groups()[1:]]
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) > 1 and words[0] == "-":
                region = re.search(r"\+ REGION (\S+)", entry)
                members = [w for w in words[2:] if not w.startswith("+")]
                if region:
                    members = members[:members.index("+")] if "+" in members else members
                design["groups"][words[1]] = [w for w in members if w != region.group(1)] if region else members
    return design


# GEOMETRY
def macro_box(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def front_box(box, edge, depth):
    x0, y0, x1, y1 = box
    return {"south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth),
            "west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1)}[edge]


def pin_edge_of_master(master):
    edges = set()
    width, height = master["size"]
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            if y0 <= 0.0:
                edges.add("south")
            elif y1 >= height:
                edges.add("north")
            elif x0 <= 0.0:
                edges.add("west")
            elif x1 >= width:
                edges.add("east")
    return edges


def port_matches(name, pattern):
    base = re.sub(r"\[\d+\]$", "", name)
    if pattern.endswith("*"):
        return base.startswith(pattern[:-1])
    return base == pattern


class Report:
    def __init__(self):
        self.failed = []

    def line(self, ok, item, text):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
        if not ok:
            self.failed.append(item)

    def info(self, item, text):
        print(f"INFO {item}: {text}")


# CHECKS
def check_utilization(report, settings, floorplan, placed, lef, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def utilization(design, swap):
        cells = macros = 0.0
        for component in design["components"].values():
            master = swap.get(component["master"], component["master"])
            width, height = lef[master]["size"]
            if lef[master]["class"] == "BLOCK":
                macros += width * height
            elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            else:
                cells += width * height
        return cells, macros, (cells + macros) / core_area

    swap = dict(zip(settings["scan_swap"][0::2], settings["scan_swap"][1::2]))
    cells, macros, value = utilization(floorplan, swap)
    target = settings["target_utilization"]
    band = settings["utilization_band"]
    report.line(abs(value - target) <= band, "utilization",
                f"floorplan {value:.3f} (scan cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2), "
                f"allowed {target - band:.2f} to {target + band:.2f}")
    cells, macros, value = utilization(placed, swap)
    report.info("utilization", f"placed {value:.3f} (cells {cells:.0f} um2 after repair)")


def check_aspect(report, settings, core):
    width = core[2] - core[0]
    height = core[3] - core[1]
    ratio = width / height
    report.line(abs(ratio - settings["aspect_ratio"]) <= 0.15,
                "aspect", f"core {width:.2f} x {height:.2f} um, {ratio:.2f}:1 east-west")


def memory_lanes(design, lef, pins_of, name):
    """Lanes whose registers capture the read data of a macro, through buffers."""
    master = lef[design["components"][name]["master"]]
    pending = [pins_of[(name, pin)] for pin, info in master["pins"].items()
               if info["direction"] == "OUTPUT" and (name, pin) in pins_of]
    seen = set()
    lanes = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" or inst == name:
                continue
            cell = design["components"][inst]["master"]
            if lef[cell]["pins"].get(pin, {}).get("direction") != "INPUT":
                continue
            if BUFFER.match(cell):
                out = next((pins_of.get((inst, p)) for p, info in lef[cell]["pins"].items()
                            if info["direction"] == "OUTPUT"), None)
                if out:
                    pending.append(out)
            elif re.match(r"sg13g2_s?df", cell):
                match = LANE_NAME.match(inst)
                if match:
                    lanes.add(int(match.group(1)))
    return lanes


def find_memories(report, settings, design, lef):
    kinds = dict(zip(settings["memory_kinds"][0::2], settings["memory_kinds"][1::2]))
    planned = [key for tier in TIERS for key in settings[tier]]
    pins_of = connectivity(design)
    memories = {}
    faults = []
    for name, component in design["components"].items():
        if lef[component["master"]]["class"] != "BLOCK":
            continue
        kind = kinds.get(component["master"])
        lanes = memory_lanes(design, lef, pins_of, name)
        if kind is None:
            faults.append(f"{name} is a {component['master']}, no memory of the plan")
            continue
        if kind == "history":
            key = "history" if not lanes else None
        else:
            key = f"{kind}{min(lanes)}" if len(lanes) == 1 else None
        if key is None:
            faults.append(f"{kind} macro {name} is read by lanes {sorted(lanes)}")
        elif key in memories:
            faults.append(f"{name} and {memories[key]} both read as {key}")
        elif key not in planned:
            faults.append(f"{name} ({key}) has no place in the tiers")
        else:
            memories[key] = name
    missing = [key for key in planned if key not in memories]
    report.line(not faults and not missing and len(memories) == len(planned), "macros",
                f"{len(memories)} of {len(planned)} memories found by master and read data"
                + (f"; missing {missing}" if missing else "") + (f"; {faults[:3]}" if faults else ""))
    return memories


def check_macros(report, settings, design, lef, core, grid, memories):
    centre_y = (core[1] + core[3]) / 2.0
    boxes = {key: macro_box(design["components"][name], lef) for key, name in memories.items()}
    channel = settings["pin_channel"]
    for key, name in sorted(memories.items()):
        component = design["components"][name]
        box = boxes[key]
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        on_grid = all(abs(v / grid - round(v / grid)) < 1e-6 for v in (component["x"], component["y"]))
        fixed = component["status"] in ("FIXED", "FIRM")
        clashes = [other for other, other_box in boxes.items() if other != key and overlaps(box, other_box)]
        edges = pin_edge_of_master(lef[component["master"]])
        edge = ORIENT_PIN_EDGE.get(component["orient"])
        wanted = "south" if (box[1] + box[3]) / 2.0 > centre_y else "north"
        front = front_box(box, edge, channel) if edge else None
        blocked = [other for other, other_box in boxes.items() if other != key and front and overlaps(front, other_box)]
        in_core = front is not None and front[1] >= core[1] - 1e-6 and front[3] <= core[3] + 1e-6
        ahead = [other_box[1] - box[3] if edge == "north" else box[1] - other_box[3]
                 for other, other_box in boxes.items()
                 if other != key and edge and other_box[0] < box[2] and box[0] < other_box[2]
                 and (other_box[1] >= box[3] if edge == "north" else other_box[3] <= box[1])]
        depth = min(ahead) if ahead else None
        ok = inside and on_grid and fixed and not clashes and edges == {"south"} and edge == wanted and not blocked and in_core
        report.line(ok, f"macro {key}",
                    f"{component['orient']} at ({component['x']:.3f}, {component['y']:.3f}), pins face {edge} (want {wanted}), "
                    f"channel {'open to the centre band' if depth is None else f'{depth:.1f} um'}"
                    + ("" if inside else ", outside the core") + ("" if on_grid else ", off grid")
                    + ("" if fixed else ", not fixed") + (f", overlaps {clashes}" if clashes else "")
                    + (f", channel blocked by {blocked}" if blocked else "") + ("" if in_core else ", channel leaves the core"))
    return boxes


def check_tiers(report, settings, boxes, core, row_height):
    """Order and tier of every macro, the channels behind the inner tiers and their openings."""
    site = settings["site_width"]
    gap_min = settings["tier_gap_min"]
    channel_min = settings["pin_channel"]
    centre_x = (core[0] + core[2]) / 2.0
    for side in ("north", "south"):
        edge_keys = [k for k in settings[f"{side}_edge_tier"] if k in boxes]
        inner_keys = [k for k in settings[f"{side}_inner_tier"] if k in boxes]
        faults = []

        # tiers and order
        for key in edge_keys:
            box = boxes[key]
            if (box[3] < core[3] - row_height) if side == "north" else (box[1] > core[1] + row_height):
                faults.append(f"{key} is off the {side} edge")
        for key in inner_keys:
            box = boxes[key]
            if (box[3] >= core[3] - row_height) if side == "north" else (box[1] <= core[1] + row_height):
                faults.append(f"{key} stands on the {side} edge, not in the inner tier")
        for keys in (edge_keys, inner_keys):
            order = sorted(keys, key=lambda k: boxes[k][0])
            if order != keys:
                faults.append(f"order west to east {order}, planned {keys}")
            if keys and (boxes[keys[0]][0] > core[0] + site or boxes[keys[-1]][2] < core[2] - site):
                faults.append(f"{keys[0]} and {keys[-1]} are not in the corners")
        if len(edge_keys) % 2:
            middle = boxes[edge_keys[len(edge_keys) // 2]]
            offset = (middle[0] + middle[2]) / 2.0 - centre_x
            if abs(offset) > 2 * site:
                faults.append(f"{edge_keys[len(edge_keys) // 2]} is {offset:.1f} um off the centre")
        if "history" in inner_keys:
            box = boxes["history"]
            if box[0] < centre_x < box[2]:
                faults.append("the history covers the centre line")
            if min(abs(box[0] - centre_x), abs(box[2] - centre_x)) > 0.1 * (core[2] - core[0]):
                faults.append("the history is not beside the centre")

        # channel between the tiers, and the inner tier's openings into the centre band
        if side == "north":
            channel = min(boxes[k][1] for k in edge_keys) - max(boxes[k][3] for k in inner_keys)
        else:
            channel = min(boxes[k][1] for k in inner_keys) - max(boxes[k][3] for k in edge_keys)
        order = sorted(inner_keys, key=lambda k: boxes[k][0])
        gaps = [(a, b, boxes[b][0] - boxes[a][2]) for a, b in zip(order, order[1:])]
        narrow = [f"{a}-{b} {width:.1f} um" for a, b, width in gaps if width < gap_min]
        if channel < channel_min:
            faults.append(f"channel behind the inner tier {channel:.1f} um")
        if narrow:
            faults.append(f"inner tier gaps under {gap_min:.0f} um: {narrow}")
        report.line(not faults, f"{side} tiers",
                    f"edge {edge_keys}, inner {inner_keys}, channel {channel:.1f} um, inner gaps "
                    + ", ".join(f"{width:.1f}" for _, _, width in gaps) + " um"
                    + (f"; {faults}" if faults else ""))


def check_pins(report, settings, design, boxes, core):
    die = design["die"]
    centre_x = (die[0] + die[2]) / 2.0
    top = ROUTING_ORDER.index(settings["top_signal_layer"])
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["x"], pin["y"]
        side = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"), (abs(y - die[1]), "south"), (abs(y - die[3]), "north"))[1]
        wanted = next((s for pattern, s in DIE_PORT_SIDES if port_matches(name, pattern)), None)
        if wanted is None:
            wrong.append(f"{name} has no side in the plan")
        elif side != wanted:
            wrong.append(f"{name} on {side}, want {wanted}")
        if pin["layer"] not in ROUTING_ORDER or ROUTING_ORDER.index(pin["layer"]) > top or pin["layer"] == "Metal1":
            wrong.append(f"{name} on {pin['layer']}")
    clk = design["pins"].get("clk")
    clk_offset = abs(clk["x"] - centre_x) if clk and clk["x"] is not None else math.inf
    report.line(not wrong, "pins", f"{len(design['pins'])} pins by interface and edge"
                + (f"; {len(wrong)} wrong, such as {wrong[:3]}" if wrong else ""))
    report.line(clk_offset <= 20.0, "clock pin", f"clk {clk_offset:.1f} um from the centre of the south edge")

    def placed(pattern):
        return [p for n, p in design["pins"].items() if not p["special"] and p["x"] is not None and port_matches(n, pattern)]

    # score pins in the north edge gaps on both sides of the middle score memory
    north = settings["north_edge_tier"]
    middle = len(north) // 2
    if all(k in boxes for k in north[middle - 1:middle + 2]):
        west_gap = (boxes[north[middle - 1]][2], boxes[north[middle]][0])
        east_gap = (boxes[north[middle]][2], boxes[north[middle + 1]][0])
        score = placed("score_*")
        west = [p for p in score if west_gap[0] <= p["x"] <= west_gap[1]]
        east = [p for p in score if east_gap[0] <= p["x"] <= east_gap[1]]
        report.line(score and west and east and len(west) + len(east) == len(score), "score pins",
                    f"{len(west)} in the gap {west_gap[0]:.1f} to {west_gap[1]:.1f} um, {len(east)} in the gap "
                    f"{east_gap[0]:.1f} to {east_gap[1]:.1f} um, of {len(score)}")
    else:
        report.line(False, "score pins", f"no macros for the gaps beside {north[middle]}")

    # south pins in the gap of the south edge tier
    south = settings["south_edge_tier"]
    middle = len(south) // 2
    if all(k in boxes for k in south[middle - 1:middle + 1]):
        gap = (boxes[south[middle - 1]][2], boxes[south[middle]][0])
        names = [n for n, p in design["pins"].items() if not p["special"] and p["y"] is not None and abs(p["y"] - die[1]) < 1.0]
        outside = [n for n in names if not gap[0] <= design["pins"][n]["x"] <= gap[1]]
        report.line(names and not outside, "south pins", f"{len(names)} in the south tier gap {gap[0]:.1f} to {gap[1]:.1f} um"
                    + (f"; {len(outside)} outside, such as {outside[:3]}" if outside else ""))
    else:
        report.line(False, "south pins", "no macros for the south gap")

    # DMA pins in the centre band
    band = centre_band(settings, boxes)
    dma = placed("dma_in_*") + placed("dma_out_*")
    outside = [p for p in dma if not band[0] <= p["y"] <= band[1]]
    report.line(dma and not outside, "dma pins", f"{len(dma)} in the centre band {band[0]:.1f} to {band[1]:.1f} um"
                + (f"; {len(outside)} outside" if outside else ""))


def centre_band(settings, boxes):
    low = max((boxes[k][3] for k in settings["south_inner_tier"] if k in boxes), default=0.0)
    high = min((boxes[k][1] for k in settings["north_inner_tier"] if k in boxes), default=0.0)
    return low, high


def cell_fill(design, lef, box):
    area = 0.0
    for component in design["components"].values():
        master = lef[component["master"]]
        if master["class"] == "BLOCK" or component["x"] is None or FILL.match(component["master"]):
            continue
        width, height = master["size"]
        x = component["x"] + width / 2.0
        y = component["y"] + height / 2.0
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            area += width * height
    return area / ((box[2] - box[0]) * (box[3] - box[1]))


def check_regions(report, settings, design, lef, boxes):
    region = design["regions"].get("beam_loop")
    if region is None:
        report.line(False, "beam region", "no region beam_loop")
        return
    core_x = (design["die"][0] + design["die"][2]) / 2.0
    band = centre_band(settings, boxes)
    width = region[2] - region[0]
    height = region[3] - region[1]
    offset_x = (region[0] + region[2]) / 2.0 - core_x
    offset_y = (region[1] + region[3]) / 2.0 - (band[0] + band[1]) / 2.0
    members = design["groups"].get("beam_loop", [])
    member_area = sum(lef[design["components"][m]["master"]]["size"][0] * lef[design["components"][m]["master"]]["size"][1]
                      for m in members if m in design["components"])
    planned = member_area / (width * height)
    fill = cell_fill(design, lef, region)
    report.line(abs(offset_x) <= 2 * settings["site_width"] and abs(offset_y) <= settings["row_height"]
                and abs(width - height) <= settings["row_height"]
                and settings["beam_side_min"] - 1 <= width <= settings["beam_side_max"] + 1,
                "beam region", f"{width:.1f} x {height:.1f} um, {offset_x:.1f} um east and {offset_y:.1f} um north of the "
                f"centre of the centre band, {len(members)} cells of {member_area:.0f} um2")
    # The plan's fill holds at placement. Timing repair and hold buffers add
    # cells later, so a routed layout is held to the ceiling alone.
    if design.get("routed"):
        report.line(planned <= settings["beam_fill_max"] and fill <= settings["beam_fill_max"], "beam fill",
                    f"routed: group fill {planned:.3f}, placed fill {fill:.3f} (ceiling {settings['beam_fill_max']:.2f}; "
                    f"plan {settings['beam_fill']:.2f} at placement)")
    else:
        report.line(abs(planned - settings["beam_fill"]) <= 0.05 and fill <= settings["beam_fill_max"], "beam fill",
                    f"group fill {planned:.3f}, placed fill {fill:.3f} (plan {settings['beam_fill']:.2f}, ceiling {settings['beam_fill_max']:.2f})")
    for name in ("dma_stage1", "dma_stage2"):
        box = design["regions"].get(name)
        if box is None:
            report.line(False, name, "region missing")
            continue
        edge_gap = box[0] - design["die"][0] if name == "dma_stage1" else design["die"][2] - box[2]
        reach = box[2] - box[0]
        inside = band[0] <= box[1] and box[3] <= band[1]
        report.line(reach <= settings["dma_reach"] + 1 and edge_gap <= settings["die_margin_x"] + 1 and inside, name,
                    f"{reach:.0f} um wide at the {'west' if name == 'dma_stage1' else 'east'} edge, "
                    f"{'inside' if inside else 'outside'} the centre band, fill {cell_fill(design, lef, box):.3f}")


def connectivity(design):
    pins_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pins_of[(inst, pin)] = net
    return pins_of


def net_driver(design, lef, net):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        master = lef[design["components"][inst]["master"]]
        if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
            return (inst, pin)
    return None


def clock_port(design, lef, pins_of, inst, cache):
    net = pins_of.get((inst, "CLK"))
    trail = []
    for _ in range(32):
        if net is None:
            return None
        if net in cache:
            result = cache[net]
            break
        trail.append(net)
        driver = net_driver(design, lef, net)
        if driver is None:
            result = None
            break
        if driver[0] == "PIN":
            result = driver[1]
            break
        net = pins_of.get((driver[0], "CLK")) or pins_of.get((driver[0], "A"))
    else:
        result = None
    for visited in trail:
        cache[visited] = result
    return result


def check_chains(report, settings, design, lef, chain_file):
    scan_masters = set(settings["scan_swap"][1::2])
    flops = {name for name, c in design["components"].items() if c["master"] in scan_masters}
    pins_of = connectivity(design)
    chains = []
    for line in open(chain_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "clock": words[3], "in": words[5], "out": words[7], "flops": []})
        else:
            chains[-1]["flops"].append(words[0])

    cache = {}
    faults = []
    lengths = defaultdict(list)
    seen = set()
    for chain in chains:
        members = chain["flops"]
        seen.update(members)
        net = design["pins"].get(chain["in"], {}).get("net")
        for flop in members:
            if flop not in flops:
                faults.append(f"{flop} is no scan register")
                break
            if net is None or not behind_buffers(design, lef, pins_of, pins_of.get((flop, "SCD")), net):
                faults.append(f"chain {chain['index']} broken at {flop}")
                break
            net = pins_of.get((flop, "Q"))
        out_net = design["pins"].get(chain["out"], {}).get("net")
        if net is None or not behind_scan_gate(design, lef, pins_of, out_net, net):
            faults.append(f"{chain['out']} is not driven by the end of chain {chain['index']}")
        clocks = {clock_port(design, lef, pins_of, flop, cache) for flop in members}
        if clocks != {chain["clock"]}:
            faults.append(f"chain {chain['index']} mixes clocks {sorted(map(str, clocks))}")
        lengths[chain["clock"]].append(len(members))
        last = members[-1] if members else None
        if last is None:
            faults.append(f"chain {chain['index']} is empty")
        elif first_stage(design, lef, pins_of, flops, last, chain["clock"], settings["async_ports"], cache):
            faults.append(f"chain {chain['index']} ends on the synchronizer stage {last}")
    missing = flops - seen
    report.line(len(chains) == settings["scan_chain_count"] and not faults and not missing, "scan chains",
                f"{len(chains)} chains, lengths {dict(lengths)}"
                + ("" if any("synchronizer" in f for f in faults) else ", none ends on a synchronizer's first stage")
                + (f"; {len(missing)} registers on no chain" if missing else "")
                + (f"; {faults[:3]}" if faults else ""))
    for clock, name in (("clk", "core_scan_chains"), ("ring_clk", "ring_scan_chains")):
        indices = sorted(c["index"] for c in chains if c["clock"] == clock)
        wanted = sorted(int(v) for v in settings[name])
        report.line(indices == wanted, f"{clock} chains", f"scan bits {indices} hold the {clock} registers (constraints give {wanted})")
    balanced = all(max(v) - min(v) <= 2 for v in lengths.values())
    report.line(balanced, "chain balance", "within 2 registers in each clock domain")


def source_through_buffers(design, lef, pins_of, net):
    for _ in range(32):
        driver = net_driver(design, lef, net)
        if driver is None or driver[0] == "PIN":
            return driver
        if not BUFFER.match(design["components"][driver[0]]["master"]):
            return driver
        net = pins_of.get((driver[0], "A"))
    return None


def cone_sources(design, lef, pins_of, flops, net):
    """Ports, registers, macros and ties within three gates (buffers aside) of a net."""
    sources = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, depth = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = net_driver(design, lef, net)
        if driver is None:
            continue
        if driver[0] == "PIN":
            sources.append(driver)
            continue
        master = design["components"][driver[0]]["master"]
        if driver[0] in flops or lef[master]["class"] == "BLOCK" or master.startswith("sg13g2_tie"):
            sources.append(driver)
            continue
        step = depth if BUFFER.match(master) else depth + 1
        if step > 3:
            continue
        for pin, info in lef[master]["pins"].items():
            if info["direction"] == "INPUT" and info["use"] == "SIGNAL":
                pending.append((pins_of.get((driver[0], pin)), step))
    return sources


def first_stage(design, lef, pins_of, flops, flop, clock, async_ports, cache):
    """A register that samples another clock or an asynchronous port, or holds a tie under such a reset."""
    for source in cone_sources(design, lef, pins_of, flops, pins_of.get((flop, "D"))):
        if source[0] == "PIN":
            if source[1] in async_ports:
                return True
        elif source[0] in flops:
            if clock_port(design, lef, pins_of, source[0], cache) != clock:
                return True
        elif design["components"][source[0]]["master"].startswith("sg13g2_tie"):
            reset = source_through_buffers(design, lef, pins_of, pins_of.get((flop, "RESET_B")))
            if reset is not None and reset[0] == "PIN" and reset[1] in async_ports:
                return True
    return False


def behind_buffers(design, lef, pins_of, net, source):
    inverted = False
    for _ in range(32):
        if net == source:
            return not inverted
        driver = net_driver(design, lef, net)
        if driver is None or driver[0] == "PIN":
            return False
        master = design["components"][driver[0]]["master"]
        if not BUFFER.match(master):
            return False
        inverted ^= "_inv_" in master
        net = pins_of.get((driver[0], "A"))
    return False


def behind_scan_gate(design, lef, pins_of, net, source):
    """The port net is the chain's end ANDed with scan_en, with buffers on either side."""
    enable = design["pins"].get("scan_en", {}).get("net")
    for _ in range(32):
        driver = net_driver(design, lef, net)
        if driver is None or driver[0] == "PIN":
            return False
        master = design["components"][driver[0]]["master"]
        if re.match(r"sg13g2_and2_\d+$", master):
            gate = driver[0]
            return (enable is not None and behind_buffers(design, lef, pins_of, pins_of.get((gate, "B")), enable)
                    and behind_buffers(design, lef, pins_of, pins_of.get((gate, "A")), source))
        if not BUFFER.match(master) or "_inv_" in master:
            return False
        net = pins_of.get((driver[0], "A"))
    return False


def check_layers(report, settings):
    top = ROUTING_ORDER.index("Metal5")
    wrong = []
    for name in ("signal_layers", "clock_layers"):
        for layer in str(settings.get(name, "")).split("-"):
            if layer not in ROUTING_ORDER or ROUTING_ORDER.index(layer) > top:
                wrong.append(f"{name} {settings.get(name)}")
    for name in ("top_signal_layer",):
        if ROUTING_ORDER.index(settings[name]) > top:
            wrong.append(name)
    for layer in settings["pin_layers_horizontal"] + settings["pin_layers_vertical"]:
        if ROUTING_ORDER.index(layer) > ROUTING_ORDER.index("Metal4"):
            wrong.append(f"pin layer {layer}")
    report.line(not wrong, "routing layers", f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}"
                + (f"; above Metal5: {wrong}" if wrong else ""))


def check_straps(report, settings, design, core):
    faults = []
    figures = []
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    for net in ("VDD", "VSS"):
        wires = design["special"].get(net, [])
        metal5 = [w for w in wires if w[0] == "Metal5" and w[2] == "STRIPE"]
        top1 = [w for w in wires if w[0] == "TopMetal1" and w[2] == "STRIPE"]
        if any(w[0] == "TopMetal2" for w in wires) or re.search(r"TopVia2|via6|TopMetal2", design["special"].get(net + ":text", "")):
            faults.append(f"{net} on TopMetal2")
        if not metal5 or any(w[4] != w[6] for w in metal5):
            faults.append(f"{net} Metal5 straps not east-west")
        elif max(w[5] for w in metal5) - min(w[3] for w in metal5) < 0.95 * core_width:
            faults.append(f"{net} Metal5 straps do not cross the core")
        if not top1 or any(w[3] != w[5] for w in top1):
            faults.append(f"{net} TopMetal1 straps not north-south")
        elif max(w[6] for w in top1) - min(w[4] for w in top1) < 0.95 * core_height:
            faults.append(f"{net} TopMetal1 straps do not cross the core")
        pin = design["pins"].get(net)
        if not pin or pin["layer"] not in (None, "TopMetal1"):
            faults.append(f"{net} block pin not on TopMetal1")
        if metal5 and top1:
            ys = sorted({w[4] for w in metal5})
            xs = sorted({w[3] for w in top1})
            pitch5 = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0
            pitch1 = min(b - a for a, b in zip(xs, xs[1:])) if len(xs) > 1 else 0
            figures.append(f"{net} Metal5 {len(ys)} x {metal5[0][1]:.2f} um at {pitch5:.2f} um, "
                           f"TopMetal1 {len(xs)} x {top1[0][1]:.2f} um at {pitch1:.2f} um")
    report.line(not faults, "power straps", "; ".join(figures + faults))


def main():
    parser = argparse.ArgumentParser(description="Checks the floorplan and placement against the plan.")
    parser.add_argument("--settings", action="append",
                        help="the flow's settings, and an outline's that replace some of them, in order; "
                             "default flow/settings.tcl")
    parser.add_argument("--floorplan", help="default the floorplan stage's DEF beside the placed one")
    parser.add_argument("placed", nargs="?", default="build/kws_decoder/place/kws_decoder.def")
    parser.add_argument("--chains", help="default scan_chains.txt beside the placed DEF")
    parser.add_argument("--lef", action="append", help="LEF files; default the layout's, from FLOW_HOME and PDK_ROOT")
    args = parser.parse_args()
    place_dir = os.path.dirname(os.path.abspath(args.placed))
    if args.floorplan is None:
        args.floorplan = os.path.join(os.path.dirname(place_dir), "floorplan", os.path.basename(args.placed))
    if args.chains is None:
        args.chains = os.path.join(place_dir, "scan_chains.txt")

    args.settings = args.settings or ["flow/settings.tcl"]
    for path in (*args.settings, args.floorplan, args.placed, args.chains):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            return 1
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    lefs = args.lef
    if not lefs:
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
        lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{m}.lef") for m in settings["macro_masters"]]
    lef = {}
    for path in lefs:
        read_lef(path, lef)

    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    die = placed["die"]
    core = (die[0] + settings["die_margin_x"], die[1] + settings["die_margin_y"],
            die[2] - settings["die_margin_x"], die[3] - settings["die_margin_y"])
    grid = settings["manufacturing_grid"]

    report = Report()
    check_utilization(report, settings, floorplan, placed, lef, core)
    check_aspect(report, settings, core)
    memories = find_memories(report, settings, placed, lef)
    boxes = check_macros(report, settings, placed, lef, core, grid, memories)
    check_tiers(report, settings, boxes, core, settings["row_height"])
    check_pins(report, settings, placed, boxes, core)
    check_regions(report, settings, placed, lef, boxes)
    check_chains(report, settings, placed, lef, args.chains)
    check_layers(report, settings)
    check_straps(report, settings, placed, core)
    if report.failed:
        print(f"{len(report.failed)} failed: {', '.join(report.failed)}")
        return 1
    print("floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
