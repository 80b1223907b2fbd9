#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

REFERENCE_PAIRS = [("a0", "a1"), ("a2", "a3"), ("b0", "b1"), ("b2", "b3")]
SIDES = [
    (r"^wb_in\[", "west"),
    (r"^wb_out\[", "east"),
    (r"^(cmd|tpl)_", "west"),
    (r"^pred_", "east"),
    (r"^axi_", "north"),
    (r"^(apb_|tap_|scan_|test_mode$|clk$|rst_n$|pclk$|presetn$|tck$|trst_n$)", "south west half"),
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_SIGNAL_LAYER = "M7"
ROW_HEIGHT = 0.27


class CheckError(Exception):
    pass


def setting(name):
    value = os.environ.get(name)
    if value is None or value == "":
        raise CheckError(f"the flow setting {name} is not given")
    return value


# Cells that pass one input on, as synthesis, repair and the clock tree insert them
REPEATER = re.compile(r"^(BUF|INV|CKINVDC|HB[0-9])")
INVERTER = re.compile(r"^(INV|CKINVDC)")


def path_regexp(path):
    return path.replace("/", r"[./]")


def under_path(name, path):
    return re.match(path_regexp(path) + r"[./]", unescape(name)) is not None


def unescape(name):
    return name.replace("\\", "")


# Read the library views
class Library:
    def __init__(self, files):
        self.size = {}
        self.kind = {}
        self.outputs = defaultdict(set)
        self.signal_pins = defaultdict(list)
        for path in files:
            self.read(path)

    def read(self, path):
        master = pin = None
        use = ""
        direction = ""
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
            elif words[0] == "SIZE":
                self.size[master] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                self.kind[master] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin, use, direction = words[1], "SIGNAL", ""
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
                if direction == "OUTPUT":
                    self.outputs[master].add(pin)
            elif words[0] == "RECT" and pin and use not in ("POWER", "GROUND"):
                self.signal_pins[master].append((pin, *map(float, words[1:5])))
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None


# Read the placed layout
class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = [
            (int(x), int(y), int(count), int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        ]
        self.tracks = {
            (axis, layer): (int(start), int(step))
            for axis, start, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M)
        }
        self.components = self.read_components(self.section(text, "COMPONENTS"))
        self.pins = self.read_pins(self.section(text, "PINS"))
        self.blockages = [
            (soft != "", tuple(int(value) / self.units for value in box))
            for soft, *box in re.findall(
                r"- PLACEMENT( \+ SOFT)?[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.section(text, "BLOCKAGES")
            )
        ]
        self.regions = {
            name: (kind, tuple(int(value) / self.units for value in box))
            for name, *box, kind in re.findall(
                r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ TYPE (\S+)", self.section(text, "REGIONS")
            )
        }
        self.groups = {}
        for statement in self.statements(self.section(text, "GROUPS")):
            words = statement.split()
            members = []
            for word in words[2:]:
                if word.startswith("+"):
                    break
                members.append(word)
            self.groups[words[1]] = members
        self.nets, self.net_layers = self.read_nets(self.section(text, "NETS"))
        self.special_layers = self.read_special(self.section(text, "SPECIALNETS"))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def statements(section):
        return [statement.strip() for statement in section.split(";") if statement.strip().startswith("-")]

    def read_components(self, section):
        components = {}
        for statement in self.statements(section):
            words = statement.split()
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
            components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(value) / self.units for value in halo.groups()) if halo else None,
            }
        return components

    def read_pins(self, section):
        pins = {}
        for statement in self.statements(section):
            words = statement.split()
            use = re.search(r"\+ USE (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            pins[words[1]] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
            }
        return pins

    def read_nets(self, section):
        nets = {}
        layers = defaultdict(set)
        for statement in self.statements(section):
            words = statement.split(None, 2)
            name = words[1]
            head = statement.split("+", 1)
            nets[name] = re.findall(r"\( (\S+) (\S+) \)", head[0])
            if len(head) > 1:
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", head[1]):
                    layers[layer].add(name)
        return nets, layers

    def read_special(self, section):
        layers = defaultdict(set)
        for statement in self.statements(section):
            name = statement.split()[1]
            use = re.search(r"\+ USE (\S+)", statement)
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                layers[layer].add((name, use.group(1) if use else "SIGNAL"))
        return layers

    def core(self):
        if not self.rows:
            raise CheckError("the layout has no rows")
        low_x = min(x for x, y, count, step in self.rows)
        low_y = min(y for x, y, count, step in self.rows)
        high_x = max(x + count * step for x, y, count, step in self.rows)
        high_y = max(y for x, y, count, step in self.rows) + round(ROW_HEIGHT * self.units)
        return tuple(value / self.units for value in (low_x, low_y, high_x, high_y))


class Checker:
    def __init__(self, layout, library, unstitched, stage):
        self.layout = layout
        self.stage = stage
        self.library = library
        self.unstitched = unstitched
        self.failures = 0
        self.core = layout.core()
        self.halo = float(setting("MACRO_HALO"))
        self.clearance = float(setting("EDGE_CLEARANCE"))
        self.channel = float(setting("CHANNEL_WIDTH"))
        self.accumulation_channel = float(setting("ACCUMULATION_CHANNEL"))
        self.band = float(setting("NORTH_BAND"))
        self.pin_nets = defaultdict(dict)
        self.port_nets = {}
        for net, terminals in layout.nets.items():
            for instance, pin in terminals:
                if instance == "PIN":
                    self.port_nets[pin] = net
                else:
                    self.pin_nets[instance][pin] = net

    def report(self, name, problems, figure):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {figure}")
            for problem in problems[:12]:
                print(f"     {problem}")
            if len(problems) > 12:
                print(f"     and {len(problems) - 12} more")
        else:
            print(f"PASS {name}: {figure}")

    def box(self, name):
        component = self.layout.components[name]
        width, height = self.library.size[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def macro(self, path):
        pattern = re.compile("^" + path_regexp(path) + "$")
        found = [name for name in self.layout.components if pattern.match(unescape(name))]
        if len(found) != 1:
            raise CheckError(f"expected one macro at {path}, found {len(found)}")
        return found[0]

    def pin_side(self, name):
        # Find the macro's pin edge after its orientation
        component = self.layout.components[name]
        width, height = self.library.size[component["master"]]
        rects = self.library.signal_pins[component["master"]]
        if all(rect[1] == 0.0 for rect in rects):
            side = "west"
        elif all(abs(rect[3] - width) < 1e-6 for rect in rects):
            side = "east"
        else:
            raise CheckError(f"{component['master']} has signal pins on more than one vertical edge")
        if component["orient"] in ("FN", "S"):
            side = {"west": "east", "east": "west"}[side]
        return side

    # Check the outline
    def outline(self):
        ratio = float(setting("ASPECT_RATIO"))
        die_low_x, die_low_y, die_high_x, die_high_y = self.layout.die
        low_x, low_y, high_x, high_y = self.core
        die_ratio = (die_high_x - die_low_x) / (die_high_y - die_low_y)
        core_ratio = (high_x - low_x) / (high_y - low_y)
        problems = []
        for what, value in (("die", die_ratio), ("core", core_ratio)):
            if abs(value - ratio) > 0.002:
                problems.append(f"the {what} is {value:.4f}:1, not {ratio}:1")
        frozen_width, frozen_height = (float(value) for value in setting("FROZEN_DIE").split())
        width, height = die_high_x - die_low_x, die_high_y - die_low_y
        if abs(width - frozen_width) > 0.0005 or abs(height - frozen_height) > 0.0005:
            problems.append(f"the die is {width:.3f} x {height:.3f} um, not the frozen "
                            f"{frozen_width:.3f} x {frozen_height:.3f} um")
        self.report(
            "outline",
            problems,
            f"die {die_high_x - die_low_x:.3f} x {die_high_y - die_low_y:.3f} um ({die_ratio:.3f}:1), "
            f"core {high_x - low_x:.3f} x {high_y - low_y:.3f} um",
        )

    # Check the utilization
    def utilization(self):
        # The outline was sized at RTL freeze for the target with the cell area then measured after the
        # clock tree, and it stays frozen since. A placed layout may stand up to 6 points under the target,
        # because the tree and its repair still add cells, and after the tree it may stand anywhere under
        # target + 0.5, since area recovered after freeze only lowers it. A routed layout is only reported.
        target = float(setting("UTILIZATION"))
        low_x, low_y, high_x, high_y = self.core
        area = 0.0
        problems = []
        for name, component in self.layout.components.items():
            master = component["master"]
            if master not in self.library.size:
                problems.append(f"{master} of {name} has no view")
                continue
            if self.library.kind.get(master, "").startswith("CORE SPACER"):
                continue
            width, height = self.library.size[master]
            area += width * height
            if component["status"] == "UNPLACED":
                problems.append(f"{name} is not placed")
        value = 100.0 * area / ((high_x - low_x) * (high_y - low_y))
        low, high = {"placed": (target - 6.0, target + 0.5), "cts": (0.0, target + 0.5),
                     "routed": (0.0, 100.0)}[self.stage]
        if not low <= value <= high:
            problems.append(f"utilization {value:.1f}% lies outside {low:.1f}% to {high:.1f}%")
        self.report("utilization", problems,
                    f"{value:.1f}% of the core after {self.stage} stage (target {target:.0f}% after the clock tree)")

    # Check the macros
    def macros(self):
        low_x, low_y, high_x, high_y = self.core
        problems = []
        macros = [name for name, component in self.layout.components.items()
                  if self.library.kind.get(component["master"], "").startswith("BLOCK")]
        track_start, track_step = self.layout.tracks.get(("Y", "M4"), (None, None))
        if track_start is None:
            raise CheckError("the layout has no M4 tracks")
        for name in macros:
            component = self.layout.components[name]
            if component["status"] not in ("FIXED", "COVER"):
                problems.append(f"{name} is {component['status'].lower()}, not fixed")
                continue
            box = self.box(name)
            for what, distance in (("west", box[0] - low_x), ("south", box[1] - low_y),
                                   ("east", high_x - box[2]), ("north", high_y - box[3])):
                if distance < -1e-6 or 1e-6 < distance < self.clearance - 1e-6:
                    problems.append(f"{name} stands {distance:.3f} um from the {what} core edge")
            units = self.layout.units
            if any(abs(value * units - round(value * units)) > 1e-6 for value in box[:2]):
                problems.append(f"{name} is off the manufacturing grid")
            flipped = component["orient"] in ("FS", "S")
            for pin, x_low, y_low, x_high, y_high in self.library.signal_pins[component["master"]]:
                height = self.library.size[component["master"]][1]
                centre = (height - (y_low + y_high) / 2) if flipped else (y_low + y_high) / 2
                offset = round((box[1] + centre) * units) - track_start
                if offset % track_step:
                    problems.append(f"{name} pin {pin} is off the M4 tracks")
                    break
            if box[0] - low_x < 1e-6 and self.pin_side(name) == "west":
                problems.append(f"{name} turns its pins to the west core edge")
            if high_x - box[2] < 1e-6 and self.pin_side(name) == "east":
                problems.append(f"{name} turns its pins to the east core edge")
        self.report("macro edges", problems, f"{len(macros)} macros fixed, on grid and on track")

        # Check the reference row or tiers
        # In two tiers, each group's second pair stands under its first, with the same columns and the
        # tier gap between them.
        problems = []
        middle = (low_x + high_x) / 2
        tiers = int(setting("REFERENCE_TIERS"))
        gap = float(setting("TIER_GAP"))
        boxes = {}
        for west, east in REFERENCE_PAIRS:
            west_name = self.macro(f"u_reference_store/u_bank_{west}/u_macro")
            east_name = self.macro(f"u_reference_store/u_bank_{east}/u_macro")
            west_box, east_box = self.box(west_name), self.box(east_name)
            boxes[west], boxes[east] = west_box, east_box
            if self.pin_side(west_name) != "east" or self.pin_side(east_name) != "west":
                problems.append(f"banks {west} and {east} do not face each other")
            gap_x = east_box[0] - west_box[2]
            if abs(gap_x - self.channel) > 1e-3:
                problems.append(f"the channel between banks {west} and {east} is {gap_x:.3f} um")
            if abs(west_box[1] - east_box[1]) > 1e-6:
                problems.append(f"banks {west} and {east} do not stand level")
            if west.startswith("a") and east_box[2] > middle + 1e-6:
                problems.append(f"bank {east} of group A reaches into the east half")
            if west.startswith("b") and west_box[0] < middle - 1e-6:
                problems.append(f"bank {west} of group B reaches into the west half")
        if tiers == 1:
            upper = [bank for pair in REFERENCE_PAIRS for bank in pair]
        elif tiers == 2:
            upper = ["a0", "a1", "b0", "b1"]
            for top, bottom in (("a0", "a2"), ("a1", "a3"), ("b0", "b2"), ("b1", "b3")):
                if abs(boxes[top][0] - boxes[bottom][0]) > 1e-6:
                    problems.append(f"bank {bottom} is not under bank {top}")
                elif abs(boxes[top][1] - gap - boxes[bottom][3]) > 0.048 + 1e-6:
                    problems.append(f"bank {bottom} stands {boxes[top][1] - boxes[bottom][3]:.3f} um under bank {top}, "
                                    f"not {gap} um")
        else:
            raise CheckError(f"REFERENCE_TIERS is {tiers}, not 1 or 2")
        tops = {round(boxes[bank][3], 3) for bank in upper}
        if len(tops) != 1:
            problems.append(f"the upper reference macros do not share one row: tops at {sorted(tops)}")
        depth = high_y - max(tops)
        if depth < self.band - 1e-6 or depth > self.band + 0.048 + 1e-6:
            problems.append(f"the row stands {depth:.3f} um below the north edge, not {self.band} um")
        arrangement = "4 pairs in a row" if tiers == 1 else "2 tiers of 2 pairs"
        self.report("reference row", problems, f"{arrangement}, {depth:.3f} um below the north edge")

        # Check the other macros
        problems = []
        bank0 = self.macro("u_accumulator/u_bank0/u_macro")
        bank1 = self.macro("u_accumulator/u_bank1/u_macro")
        box0, box1 = self.box(bank0), self.box(bank1)
        if abs(box0[1] - low_y) > 1e-6 or abs(box1[1] - low_y) > 1e-6:
            problems.append("the accumulation pair is not on the south edge")
        if box0[0] < middle or box1[0] < middle:
            problems.append("the accumulation pair is not in the east half")
        if self.pin_side(bank0) != "east" or self.pin_side(bank1) != "west" or box1[0] < box0[2]:
            problems.append("the accumulation banks do not face each other")
        elif abs(box1[0] - box0[2] - self.accumulation_channel) > 1e-3:
            problems.append(f"the accumulation channel is {box1[0] - box0[2]:.3f} um")
        template = self.box(self.macro("u_template_match/u_template_ram/u_macro"))
        boundary = self.box(self.macro("u_obmc_blender/u_boundary_ram/u_macro"))
        if template[2] > middle:
            problems.append("the template macro is not in the west half")
        if boundary[0] < middle:
            problems.append("the boundary macro is not in the east half")
        self.report("accumulation, template and boundary macros", problems,
                    "accumulation pair south-east, template west, boundary east")

    # Check halos, channels and fences
    def keepouts(self):
        problems = []
        keepouts = []
        for name, component in self.layout.components.items():
            if not self.library.kind.get(component["master"], "").startswith("BLOCK"):
                continue
            halo = component["halo"]
            if halo is None or min(halo) < self.halo - 1e-6:
                problems.append(f"{name} has a halo of {halo}, under {self.halo} um")
                continue
            box = self.box(name)
            keepouts.append((name, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))
        for name, component in self.layout.components.items():
            if self.library.kind.get(component["master"], "").startswith("BLOCK") or component["x"] is None:
                continue
            box = self.box(name)
            for macro, keepout in keepouts:
                if box[0] < keepout[2] - 1e-6 and box[2] > keepout[0] + 1e-6 and \
                   box[1] < keepout[3] - 1e-6 and box[3] > keepout[1] + 1e-6:
                    problems.append(f"{name} lies in the halo of {macro}")
        self.report("halos", problems, f"{len(keepouts)} macros with halos of at least {self.halo} um, no cell inside")

        # Check the channel blockages
        problems = []
        pairs = [(f"u_reference_store/u_bank_{west}/u_macro", f"u_reference_store/u_bank_{east}/u_macro")
                 for west, east in REFERENCE_PAIRS]
        for west, east in pairs:
            west_box, east_box = self.box(self.macro(west)), self.box(self.macro(east))
            channel = (west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3]))
            covered = any(soft and box[0] <= channel[0] + 1e-6 and box[2] >= channel[2] - 1e-6 and
                          box[1] <= channel[1] + 1e-6 and box[3] >= channel[3] - 1e-6
                          for soft, box in self.layout.blockages)
            if not covered:
                problems.append(f"no soft blockage covers the channel between {west} and {east}")
        self.report("channel blockages", problems, f"{len(pairs)} reference channels under soft blockages")

        # Check that each reference bank's registers stand in its channel
        # Legalization may push a few past their half of the channel or past its end, so the bound is
        # the whole channel and its height with one channel width above and below.
        problems = []
        count = 0
        for west, east in REFERENCE_PAIRS:
            for bank in (west, east):
                macro = self.macro(f"u_reference_store/u_bank_{bank}/u_macro")
                box = self.box(macro)
                if self.pin_side(macro) == "east":
                    column = (box[2], box[2] + self.channel)
                else:
                    column = (box[0] - self.channel, box[0])
                for name, component in self.layout.components.items():
                    if not under_path(name, f"u_reference_store/u_bank_{bank}") or \
                       not re.search(r"_q(\[\d+\])?\$_DFF", unescape(name)) or component["x"] is None:
                        continue
                    count += 1
                    cell = self.box(name)
                    if cell[0] < column[0] - 1e-6 or cell[2] > column[1] + 1e-6 or \
                       cell[1] < box[1] - self.channel or cell[3] > box[3] + self.channel:
                        problems.append(f"{unescape(name)} at ({cell[0]:.2f}, {cell[1]:.2f}) is not in the channel of bank {bank}")
        if count == 0:
            problems.append("no reference bank register found")
        self.report("bank registers", problems, f"{count} registers in their banks' channels, {len(problems)} away")

        # Check the write-back fences
        problems = []
        bits = len([pin for pin in self.layout.pins if pin.startswith("wb_in[")])
        writeback = setting("WRITEBACK")
        first, second = set(), set()
        for name, component in self.layout.components.items():
            if not under_path(name, writeback) or not re.match(r"^S?DFF|^SDF", component["master"]):
                continue
            if any(port.startswith("wb_in[") for port in self.ports_behind(self.pin_nets[name].get("D"))):
                first.add(name)
            else:
                second.add(name)
        for region, stage in (("WB1", first), ("WB2", second)):
            if region not in self.layout.regions or self.layout.regions[region][0] != "FENCE":
                problems.append(f"no fence {region}")
                continue
            box = self.layout.regions[region][1]
            members = set(self.layout.groups.get(region, []))
            if len(stage) != bits:
                problems.append(f"{region}: {len(stage)} flops of its stage, expected {bits}")
            if stage - members:
                problems.append(f"{region}: {len(stage - members)} flops of its stage are not in its group")
            for name in members:
                cell = self.box(name)
                if cell[0] < box[0] - 1e-6 or cell[2] > box[2] + 1e-6 or cell[1] < box[1] - 1e-6 or cell[3] > box[3] + 1e-6:
                    problems.append(f"{region}: {name} lies outside the fence")
            for name, component in self.layout.components.items():
                if name in members or component["x"] is None:
                    continue
                if self.library.kind.get(component["master"], "") != "CORE":
                    continue
                cell = self.box(name)
                if cell[0] < box[2] - 1e-6 and cell[2] > box[0] + 1e-6 and cell[1] < box[3] - 1e-6 and cell[3] > box[1] + 1e-6:
                    problems.append(f"{region}: {name} is no member but stands inside the fence")
        self.report("write-back fences", problems, f"WB1 and WB2 hold {len(first)} and {len(second)} flops")

    def ports_behind(self, net):
        # List the ports behind a net and its repeaters
        ports = []
        for _ in range(64):
            if net is None:
                break
            ports += [pin for instance, pin in self.layout.nets[net] if instance == "PIN"]
            driver = next((instance for instance, pin in self.layout.nets[net]
                           if instance != "PIN" and REPEATER.match(self.layout.components[instance]["master"])
                           and pin in self.library.outputs[self.layout.components[instance]["master"]]), None)
            if driver is None:
                break
            net = self.pin_nets[driver].get("A")
        return ports

    # Check the pin sides
    def pin_sides(self):
        problems = []
        die_low_x, die_low_y, die_high_x, die_high_y = self.layout.die
        low_x, low_y, high_x, high_y = self.core
        row = [self.box(self.macro(f"u_reference_store/u_bank_{bank}/u_macro")) for pair in REFERENCE_PAIRS for bank in pair]
        zone = (min(box[1] for box in row) - self.halo, high_y)
        counts = defaultdict(int)
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["x"] is None:
                problems.append(f"{name} is not placed")
                continue
            side = next((side for pattern, side in SIDES if re.match(pattern, name)), None)
            if side is None:
                problems.append(f"{name} belongs to no interface")
                continue
            distances = {"west": pin["x"] - die_low_x, "east": die_high_x - pin["x"],
                         "south": pin["y"] - die_low_y, "north": die_high_y - pin["y"]}
            edge = min(distances, key=distances.get)
            wanted = side.split()[0]
            if edge != wanted or distances[edge] > 1.0:
                problems.append(f"{name} is on the {edge} edge, not the {wanted}")
            if side == "south west half" and pin["x"] > (die_low_x + die_high_x) / 2:
                problems.append(f"{name} is in the east half of the south edge")
            if pin["layer"] not in LAYERS[:LAYERS.index(TOP_SIGNAL_LAYER) + 1]:
                problems.append(f"{name} is on {pin['layer']}, above {TOP_SIGNAL_LAYER}")
            if name.startswith("wb_"):
                if pin["layer"] not in ("M4", "M6"):
                    problems.append(f"{name} is on {pin['layer']}, not M4 or M6")
                if not zone[0] - 1e-6 <= pin["y"] <= zone[1] + 1e-6:
                    problems.append(f"{name} at {pin['y']:.3f} um lies outside the row and band ({zone[0]:.2f} to {zone[1]:.2f} um)")
            counts[side] += 1
        for name, pin in self.layout.pins.items():
            if name.startswith("wb_in[") and pin["y"] is not None:
                partner = self.layout.pins.get("wb_out" + name[5:])
                if partner is None or partner["y"] is None or abs(partner["y"] - pin["y"]) > 0.07:
                    problems.append(f"{name} and its wb_out partner do not share a height")
        figure = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
        self.report("pin sides", problems, figure)

    # Check the routing layers
    def routing_layers(self):
        problems = []
        low, high = setting("SIGNAL_LAYERS").split("-")
        if LAYERS.index(high) > LAYERS.index(TOP_SIGNAL_LAYER):
            problems.append(f"the flow routes signals up to {high}, above {TOP_SIGNAL_LAYER}")
        for layer in LAYERS[LAYERS.index(TOP_SIGNAL_LAYER) + 1:]:
            for net in self.layout.net_layers.get(layer, ()):
                problems.append(f"signal net {net} is routed on {layer}")
            for net, use in self.layout.special_layers.get(layer, ()):
                if use not in ("POWER", "GROUND"):
                    problems.append(f"special net {net} on {layer} is {use.lower()}")
        for layer in ("M8", "M9"):
            uses = {use for net, use in self.layout.special_layers.get(layer, ())}
            if uses != {"POWER", "GROUND"}:
                problems.append(f"{layer} does not carry both supplies")
        routed = sum(len(nets) for nets in self.layout.net_layers.values())
        state = "no signal wiring yet" if not routed else "signal wiring within the layers"
        self.report("routing layers", problems, f"signals {low} to {high}, M8 and M9 supplies only, {state}")

    # Check the scan flops
    def scan(self):
        problems = []
        exempt = setting("SCAN_EXEMPT").split()
        tap = setting("TAP_INSTANCE")
        enable = setting("SCAN_ENABLE")
        scan_flops = []
        kept = 0
        for name, component in self.layout.components.items():
            master = component["master"]
            if re.match(r"^SDF[HL]x", master):
                scan_flops.append(name)
            elif master.startswith("DFFASRHQN") and under_path(name, tap):
                kept += 1
            elif master.startswith("DFF"):
                if any(under_path(name, path) for path in exempt):
                    kept += 1
                else:
                    problems.append(f"{name} ({master}) is not a scan flop")
        enable_nets = self.buffered_tree(self.port_nets.get(enable))
        for name in scan_flops:
            if enable_nets.get(self.pin_nets[name].get("SE")) != 0:
                problems.append(f"{name} SE is not driven from {enable}")
        self.report("scan flops", problems, f"{len(scan_flops)} scan flops, {kept} exempt flops kept")

        # Trace the chains
        problems = []
        chains = sorted((name for name in self.layout.pins if name.startswith("scan_in[")),
                        key=lambda name: int(name[8:-1]))
        stitched = any(pin == "SI" for chain in chains
                       for net in self.buffered_tree(self.port_nets.get(chain)) for instance, pin in self.layout.nets[net])
        if not stitched:
            untied = [name for name in scan_flops
                      if self.source(self.pin_nets[name].get("SI")) != self.source(self.pin_nets[name].get("D"))]
            if untied:
                problems.append(f"{len(untied)} unstitched flops have SI off their D net, such as {untied[0]}")
            if not self.unstitched:
                problems.append("the chains are not stitched")
            self.report("scan chains", problems, "not stitched yet: SI shares the source of D, chains not traced")
            return
        lengths = []
        seen = set()
        for chain in chains:
            length, end = self.trace_chain(chain, seen, problems)
            lengths.append(length)
            if end != "scan_out" + chain[7:]:
                problems.append(f"{chain} ends at {end}")
        missing = set(scan_flops) - seen
        if missing:
            problems.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        if lengths and max(lengths) - min(lengths) > 1:
            problems.append(f"chain lengths run from {min(lengths)} to {max(lengths)}")
        self.report("scan chains", problems, f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops")

    def buffered_tree(self, net):
        # Collect a net's buffer tree
        nets = {}
        pending = [(net, 0)] if net else []
        while pending:
            net, inverted = pending.pop()
            if net is None or net in nets:
                continue
            nets[net] = inverted
            for instance, pin in self.layout.nets.get(net, []):
                master = self.layout.components.get(instance, {}).get("master", "")
                if REPEATER.match(master) and pin == "A":
                    pending.append((self.pin_nets[instance].get("Y"), inverted ^ bool(INVERTER.match(master))))
        return nets

    def source(self, net):
        # Find a net's source behind buffers
        # A constant is named by its tie cell's kind, since repair gives each load a tie cell of its own.
        inverted = 0
        for _ in range(64):
            driver = next(((where, pin) for where, pin in self.layout.nets.get(net, [])
                           if where != "PIN" and (REPEATER.match(self.layout.components[where]["master"])
                                                  or self.layout.components[where]["master"].startswith("TIE"))
                           and pin in ("Y", "H", "L")), None)
            if driver is None:
                break
            if driver[1] in ("H", "L"):
                return driver[1], inverted
            inverted ^= bool(INVERTER.match(self.layout.components[driver[0]]["master"]))
            net = self.pin_nets[driver[0]].get("A")
        return net, inverted

    def clock_root(self, instance, pin):
        # Find the port that clocks a pin
        net = self.pin_nets[instance].get(pin)
        for _ in range(64):
            if net is None:
                return None
            driver = next(((where, name) for where, name in self.layout.nets.get(net, [])
                           if where == "PIN" or name in self.library.outputs[self.layout.components[where]["master"]]), None)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.layout.components[driver[0]]["master"]
            net = self.pin_nets[driver[0]].get("CLK" if master.startswith("ICG") else "A")
        return None

    def trace_chain(self, chain, seen, problems):
        # Follow one chain to its end
        net = self.port_nets.get(chain)
        length = 0
        domain = None
        latched = None
        for _ in range(len(self.layout.components) + 1):
            loads = [(instance, pin) for tree in self.buffered_tree(net) for instance, pin in self.layout.nets[tree]
                     if (instance == "PIN" and pin.startswith("scan_out")) or pin in ("SI",) or
                     (instance != "PIN" and self.layout.components[instance]["master"].startswith("DLL") and pin == "D")]
            if len(loads) != 1:
                problems.append(f"{chain} forks or stops after {length} flops ({len(loads)} loads)")
                return length, None
            instance, pin = loads[0]
            if instance == "PIN":
                return length, pin
            if pin == "D":
                latched = self.clock_root(instance, "CLK")
                net = self.pin_nets[instance].get("Q")
                continue
            if instance in seen:
                problems.append(f"{chain} meets {instance} twice")
                return length, None
            seen.add(instance)
            length += 1
            clock = self.clock_root(instance, "CLK")
            if domain is not None and clock != domain and latched != domain:
                problems.append(f"{chain} passes from {domain} to {clock} at {instance} without a lockup latch")
            domain = clock
            latched = None
            net = self.pin_nets[instance].get("QN")
        return length, None


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("layout", help="placed DEF")
    parser.add_argument("--unstitched", action="store_true", help="accept a layout whose chains are not stitched yet")
    parser.add_argument("--stage", choices=("placed", "cts", "routed"), default="placed",
                        help="flow stage of the layout, which sets the utilization window")
    arguments = parser.parse_args()
    try:
        platform = Path(setting("PLATFORM_DIR"))
        print(f"Reading {arguments.layout}")
        layout = Layout(arguments.layout)
        masters = {component["master"] for component in layout.components.values()}
        views = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        views += [platform / "lef" / f"{master}.lef" for master in sorted(masters) if master.startswith("fakeram")]
        library = Library(views)
        checker = Checker(layout, library, arguments.unstitched, arguments.stage)
        for check in (checker.outline, checker.utilization, checker.macros, checker.keepouts,
                      checker.pin_sides, checker.routing_layers, checker.scan):
            check()
    except (CheckError, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL the check could not run: {error}")
        return 2
    if checker.failures:
        print(f"Floorplan check failed: {checker.failures} checks")
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
