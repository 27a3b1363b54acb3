#!/usr/bin/env python3
"""Hold a floorplanned or placed level to the floorplan and scan targets."""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

ORIENT_OF = {"MY": "FN", "R0": "N", "MX": "FS", "R180": "S"}
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


class Design:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.routed_layers = set()
        self.read(path)

    def statements(self, text, section):
        start = text.find(f"\n{section} ")
        if start < 0:
            return []
        end = text.find(f"\nEND {section}", start)
        body = text[text.find("\n", start + 1):end]
        return [part.strip() for part in body.split(";") if part.strip().startswith("-")]

    def read(self, path):
        with open(path) as def_file:
            text = def_file.read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.units = int(match.group(1))
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in match.groups())
        for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        for statement in self.statements(text, "COMPONENTS"):
            words = statement.split()
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            where = None
            if place:
                where = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[name] = (master, where)
        for statement in self.statements(text, "PINS"):
            words = statement.split()
            name = words[1]
            net = re.search(r"\+ NET (\S+)", statement).group(1)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            where = None
            if place:
                where = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
            self.pins[name] = (net, layer.group(1) if layer else None, where, "+ SPECIAL" in statement)
        for statement in self.statements(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+)", statement))
        for statement in self.statements(text, "NETS"):
            words = statement.split()
            name = words[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + 0.27)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def config_value(path, key):
    with open(path) as config:
        for line in config:
            match = re.match(rf"\s*export\s+{key}\s*\??=\s*(.*)$", line)
            if match:
                return match.group(1).strip()
    return None


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1


def plain(name):
    return name.replace("\\", "")


def side_of(design, name):
    where = design.pins[name][2]
    if where is None:
        return "unplaced"
    x0, y0, x1, y1 = design.die
    x, y = where
    if abs(x - x0) < 0.5:
        return "west"
    if abs(x - x1) < 0.5:
        return "east"
    if abs(y - y1) < 0.5:
        return "north"
    if abs(y - y0) < 0.5:
        return "south"
    return "inside"


def ports(design, pattern):
    return [name for name in design.pins if not design.pins[name][3] and fnmatch.fnmatchcase(plain(name), pattern)]


def check_sides(design, report, rules):
    for pattern, side in rules:
        names = ports(design, pattern)
        wrong = [plain(name) for name in names if side_of(design, name) != side]
        report.check(names and not wrong, f"pins {pattern} on the {side} edge ({len(names)} pins"
                     + (f", {len(wrong)} elsewhere such as {wrong[0]})" if wrong else ")"))


def utilization(design, sizes):
    area = 0.0
    for master, _ in design.components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            sys.exit(f"check_floorplan: no size for {master}")
        width, height = sizes[master]
        area += width * height
    x0, y0, x1, y1 = design.core()
    return area / ((x1 - x0) * (y1 - y0))


def check_chains(design, report, chains, block_master, spare_pattern, spare_count):
    loads = defaultdict(list)
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
            pin_net[(inst, pin)] = net
    port_of_net = {}
    for name, (net, _, _, special) in design.pins.items():
        if not special:
            port_of_net.setdefault(net, []).append(plain(name))

    flops = [name for name, (master, _) in design.components.items() if SCAN_FLOP.match(master)]
    open_inputs = [plain(name) for name in flops if (name, "SI") not in pin_net]
    report.check(not open_inputs, f"every scan flop has its SI joined ({len(open_inputs)} open)")

    seen = set()
    for chain in range(chains):
        start = f"scan_in\\[{chain}\\]" if f"scan_in\\[{chain}\\]" in design.pins else f"scan_in[{chain}]"
        if start not in design.pins:
            report.check(False, f"chain {chain}: no scan_in pin")
            continue
        net = design.pins[start][0]
        length = 0
        last = None
        ok = True
        blocks = set()
        while True:
            frontier, found, visited = [net], [], set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if f"scan_out[{chain}]" in port_of_net.get(current, []):
                    found.append(("port", None))
                for inst, pin in loads[current]:
                    if inst == "PIN":
                        continue
                    master = design.components.get(inst, ("", None))[0]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", inst))
                    elif master == block_master and plain(pin) == f"scan_in[{chain}]":
                        found.append(("block", inst))
                    elif PASS_THROUGH.match(master) and pin == "A":
                        next_net = pin_net.get((inst, "Y"))
                        if next_net:
                            frontier.append(next_net)
            if len(found) != 1:
                report.check(False, f"chain {chain}: {len(found)} next elements after {plain(last or start)}")
                ok = False
                break
            kind, inst = found[0]
            if kind == "port":
                break
            visited_here = seen if kind == "flop" else blocks
            if inst in visited_here:
                report.check(False, f"chain {chain}: {plain(inst)} is reached twice")
                ok = False
                break
            visited_here.add(inst)
            last = inst
            if kind == "flop":
                length += 1
                net = pin_net.get((inst, "QN"))
            else:
                out_pin = next(pin for (name, pin) in pin_net if name == inst and plain(pin) == f"scan_out[{chain}]") \
                    if any(name == inst and plain(pin) == f"scan_out[{chain}]" for (name, pin) in pin_net) else None
                net = pin_net.get((inst, out_pin)) if out_pin else None
            if net is None:
                report.check(False, f"chain {chain}: nothing leaves {plain(inst)}")
                ok = False
                break
        if ok:
            ends_on_first_stage = last is not None and re.search(r"\.meta(\$|$)", plain(last))
            report.check(length > 0 and not ends_on_first_stage,
                         f"chain {chain}: {length} flops" + (f" and {len(blocks)} blocks" if blocks else "") + " from scan_in to scan_out"
                         + (f", ends on synchronizer stage {plain(last)}" if ends_on_first_stage else ""))
    spares = {name for name in flops if fnmatch.fnmatchcase(plain(name), spare_pattern)}
    report.check(len(spares) == spare_count and not spares & seen,
                 f"{len(spares)} spare flops ({spare_pattern}, {spare_count} expected) off the chains by design"
                 + (f", {len(spares & seen)} of them on a chain" if spares & seen else ""))
    missing = len(set(flops) - spares) - len(seen & (set(flops) - spares))
    report.check(missing == 0, f"every other scan flop lies on a chain ({missing} off the chains)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--slot", action="append", default=[], help="NAME=PATTERN=ORIENT of a macro slot")
    parser.add_argument("--chains", type=int, default=0, help="stitched chains to trace")
    parser.add_argument("--spares", default="spare_*", help="names of the spare flops, which stay off the chains")
    parser.add_argument("--spare-flops", type=int, required=True, help="spare flops expected")
    args = parser.parse_args()

    design = Design(args.def_file)
    sizes = lef_sizes(args.lef)
    report = Report()
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    print(f"die {width:.3f} x {height:.3f} um, {len(design.components)} instances")

    # LAYERS
    max_layer = config_value(args.config, "MAX_ROUTING_LAYER")
    expected_max = "M5" if args.level == "tile" else "M7"
    report.check(max_layer == expected_max, f"signals route up to {max_layer} (limit {expected_max})")
    if design.routed_layers:
        above = sorted(layer for layer in design.routed_layers if int(layer[1:]) > int(expected_max[1:]))
        report.check(not above, f"no signal wire above {expected_max} ({', '.join(above) or 'none'})")
    if args.level == "tile":
        above = sorted(layer for layer in design.special_layers if int(layer[1:]) > 5)
        report.check(design.special_layers and not above, f"power on M1 to M5 ({', '.join(sorted(design.special_layers))})")
        supply_pins = {design.pins[name][1] for name in design.pins if design.pins[name][3]}
        report.check(supply_pins == {"M5"}, f"supply pins on M5 ({', '.join(sorted(filter(None, supply_pins)))})")
    else:
        report.check({"M8", "M9"} <= design.special_layers, f"power straps on M8 and M9 ({', '.join(sorted(design.special_layers))})")

    if args.level == "tile":
        # UTILIZATION
        share = utilization(design, sizes)
        report.check(0.57 <= share <= 0.67, f"utilization {100 * share:.1f}% (about 62%)")

        # MACROS
        macros = {name: where for name, (master, where) in design.components.items() if master.startswith("fakeregfile")}
        withdrawn = [name for name, (master, _) in design.components.items() if master == "fakeregfile_128x64"]
        report.check(len(macros) == 16 and not withdrawn, f"16 fakeregfile_64x64 macros ({len(macros)}), none withdrawn")
        slots = [entry.split("=") for entry in args.slot]
        by_engine = defaultdict(dict)
        for name, where in macros.items():
            slot = next((entry for entry in slots if fnmatch.fnmatchcase(plain(name), entry[1])), None)
            engine = re.search(r"g_engine\[(\d+)\]", plain(name))
            if slot is None or engine is None or where is None:
                report.check(False, f"macro {plain(name)} has no slot or place")
                continue
            report.check(where[2] == ORIENT_OF[slot[2]], f"macro {plain(name)} as {slot[0]} faces {where[2]} (expected {ORIENT_OF[slot[2]]})")
            by_engine[int(engine.group(1))][slot[0]] = where
        macro_w, macro_h = sizes["fakeregfile_64x64"]
        for engine, placed in sorted(by_engine.items()):
            for west, east in (("A0", "B0"), ("A1", "B1")):
                if west in placed and east in placed:
                    gap = placed[east][0] - (placed[west][0] + macro_w)
                    report.check(6.0 <= gap <= 10.0, f"engine {engine}: {west} and {east} face a channel of {gap:.2f} um")
            rows = {round(where[1], 2) for where in placed.values()}
            report.check(len(rows) == 1, f"engine {engine}: its macros stand in one row")
        bands = sorted((min(where[1] for where in placed.values()), engine) for engine, placed in by_engine.items())
        report.check([engine for _, engine in bands] == sorted(by_engine, reverse=True), "engine 0 in the north band, engine 3 in the south")

        # PINS
        check_sides(design, report, [("clk", "north"), ("tile_id*", "west"), ("scan_en", "west"), ("scan_in*", "west"),
                                     ("sample_in_*", "west"), ("level_in*", "west"), ("reset_in", "west"),
                                     ("llr_in_*", "west"), ("sample_out_*", "east"), ("level_out*", "east"),
                                     ("reset_out", "east"), ("llr_out_*", "east"), ("scan_out*", "east")])
        clock_x = design.pins["clk"][2][0] if "clk" in design.pins and design.pins["clk"][2] else -1
        report.check(abs(clock_x - width / 2) < 0.1 * width, f"clk at {clock_x:.1f} um, the centre of the north edge")
        mismatched = []
        pairs = 0
        for name in ports(design, "*_out*") + ports(design, "reset_out"):
            twin = plain(name).replace("_out", "_in")
            twin_key = next((key for key in design.pins if plain(key) == twin), None)
            if twin_key is None:
                continue
            pairs += 1
            if abs(design.pins[name][2][1] - design.pins[twin_key][2][1]) > 0.001:
                mismatched.append(plain(name))
        report.check(pairs > 400 and not mismatched, f"{pairs} chain outputs at the height of their inputs ({len(mismatched)} not)")
        block_master = None
    else:
        # OUTLINE
        ratio = width / height
        report.check(2.0 <= ratio <= 2.4, f"outline {ratio:.2f}:1, wide east-west (about 2.2:1)")

        # TILES
        tiles = sorted((where[0], plain(name), where) for name, (master, where) in design.components.items() if master == "mlse_tile" and where)
        report.check(len(tiles) == 6, f"six tiles placed ({len(tiles)})")
        tile_w, tile_h = sizes["mlse_tile"]
        for (x_a, name_a, where_a), (x_b, name_b, where_b) in zip(tiles, tiles[1:]):
            channel = x_b - (x_a + tile_w)
            report.check(0 < channel <= 10.0, f"channel between {name_a} and {name_b}: {channel:.2f} um")
            report.check(abs(where_a[1] - where_b[1]) < 0.001, f"{name_a} and {name_b} stand at one height")
        report.check(all(where[2] == "N" for _, _, where in tiles), "tiles unturned (R0)")
        north_margin = y1 - (tiles[0][2][1] + tile_h) if tiles else -1
        report.check(north_margin >= 4.0, f"north margin of {north_margin:.2f} um for the clock trunk")
        west_strip = tiles[0][0] - x0 if tiles else -1
        east_strip = x1 - (tiles[-1][0] + tile_w) if tiles else -1
        report.check(west_strip > 0 and east_strip > 0, f"west strip {west_strip:.2f} um, east strip {east_strip:.2f} um")

        # PINS
        check_sides(design, report, [("in_*", "west"), ("out_*", "east"), ("reg_*", "north"), ("clk", "north"),
                                     ("rst_n", "north"), ("scan_*", "south")])
        for pattern, low, high in (("reg_*", 0.0, 0.25), ("clk", 0.4, 0.6), ("rst_n", 0.4, 0.6),
                                   ("scan_in*", 0.0, 0.5), ("scan_en", 0.0, 0.5), ("scan_out*", 0.5, 1.0)):
            names = ports(design, pattern)
            outside = [plain(name) for name in names if not (low * width <= design.pins[name][2][0] <= high * width)]
            report.check(names and not outside, f"pins {pattern} within {low:.0%} to {high:.0%} of the width from the west")
        block_master = "mlse_tile"

    if args.chains:
        check_chains(design, report, args.chains, block_master, args.spares, args.spare_flops)

    print(f"{'FLOORPLAN PASS' if report.failures == 0 else 'FLOORPLAN FAIL'}: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
