#!/usr/bin/env python3
"""Check the spare-cell groups and revision cells of a routed DEF against the placer's list."""
import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

SUFFIX = "_ASAP7_75t_L"
GROUP_MIX = {
    "INVx2": 2, "NAND2x1": 2, "NOR2x1": 2, "AOI22x1": 1, "OAI22x1": 1,
    "XOR2x1": 1, "BUFx4": 1, "SDFHx1": 1, "TIELOx1": 1, "TIEHIx1": 1,
}
TIE_KINDS = {"TIELOx1": "TIEHIx1", "TIEHIx1": "TIELOx1"}
PREFIX = "spare_"
REVISION_MARK = "_revision"
GROUP_SPAN = 3.0        # um, outline to outline
REVISION_REACH = 5.0    # um, centre to centre
COLUMNS = ["group", "role", "instance", "master", "x", "y", "orient"]
ROLES = {"spare", "revision", "revision_spare"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
DATABASE_ORIENTS = {
    "R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW",
}
SHOWN_LIMIT = 20

DEF_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
}
DEF_STATEMENTS = {
    "VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
    "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT",
}
COMPONENT_OPTIONS = {
    "SOURCE", "WEIGHT", "REGION", "EEQMASTER", "GENERATE", "FOREIGN", "HALO", "ROUTEHALO",
    "PROPERTY", "MASKSHIFT",
}
NET_SECTIONS = {"NETS", "SPECIALNETS"}
COMMENT = re.compile(r"(?:^|(?<=\s))#.*")
QUOTED = re.compile(r'"[^"]*"|\S+')
ESCAPE = re.compile(r"\\(.)")


# Cells that no fix would use, left out of the reach figure
REACH_SKIPPED = ("FILLER", "TAPCELL", "DECAP")


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def cell_type(master):
    return master[:-len(SUFFIX)] if master.endswith(SUFFIX) else master


def tie_kind(master):
    base = re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "", master)
    return base if base in TIE_KINDS else None


# LEF

def read_lefs(paths, failures):
    macros = {}
    for path in paths:
        try:
            with open(path, errors="replace") as lef:
                lines = lef.readlines()
        except OSError as error:
            failures.append(f"LEF {path} cannot be read ({error})")
            continue
        macro = pin = None
        in_port = in_obs = False
        for number, line in enumerate(lines, 1):
            tokens = line.split("#", 1)[0].split()
            if not tokens:
                continue
            word = tokens[0]
            if macro is None:
                if word == "MACRO" and len(tokens) == 2:
                    macro = {"size": None, "pins": {}}
                    macros[tokens[1]] = macro
                    macro_name = tokens[1]
                continue
            if in_port or in_obs:
                if tokens == ["END"]:
                    in_port = in_obs = False
                continue
            if pin is not None:
                if word == "PORT":
                    in_port = True
                elif word == "DIRECTION":
                    pin["direction"] = tokens[1]
                elif word == "USE":
                    pin["use"] = tokens[1]
                elif word == "END" and tokens[1:] == [pin_name]:
                    pin = None
                continue
            if word == "SIZE":
                try:
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                except (IndexError, ValueError):
                    failures.append(f"LEF {path} line {number}: unreadable SIZE of {macro_name}")
            elif word == "PIN" and len(tokens) == 2:
                pin_name = tokens[1]
                pin = {"direction": None, "use": "SIGNAL"}
                macro["pins"][pin_name] = pin
            elif word == "OBS":
                in_obs = True
            elif word == "END" and tokens[1:] == [macro_name]:
                macro = None
        if macro is not None:
            failures.append(f"LEF {path}: macro {macro_name} is not closed")
    return macros


def signal_pins(macro):
    """Inputs and outputs of a cell, leaving out supply pins."""
    inputs, outputs = [], []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["direction"] == "INPUT":
            inputs.append(name)
        else:
            outputs.append(name)
    return inputs, outputs


# CSV

def read_list(path, failures):
    rows = []
    try:
        with open(path, newline="") as handle:
            lines = list(csv.reader(handle))
    except (OSError, csv.Error) as error:
        failures.append(f"list {path} cannot be read ({error})")
        return rows
    if not lines or [field.strip() for field in lines[0]] != COLUMNS:
        failures.append(f"list {path}: header is not {','.join(COLUMNS)}")
        return rows
    seen = set()
    for number, fields in enumerate(lines[1:], 2):
        if not fields or all(not field.strip() for field in fields):
            continue
        where = f"list {path} line {number}"
        if len(fields) != len(COLUMNS):
            failures.append(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
            continue
        row = dict(zip(COLUMNS, (field.strip() for field in fields)))
        try:
            row["x"], row["y"] = float(row["x"]), float(row["y"])
        except ValueError:
            failures.append(f"{where}: position ({row['x']}, {row['y']}) is not a number")
            continue
        if row["role"] not in ROLES:
            failures.append(f"{where}: unknown role {row['role']}")
            continue
        group_ok = (row["group"] == "rev") if row["role"] != "spare" else bool(re.fullmatch(r"g\d+", row["group"]))
        if not group_ok:
            failures.append(f"{where}: group {row['group']} does not suit role {row['role']}")
            continue
        row["orient"] = DATABASE_ORIENTS.get(row["orient"], row["orient"])
        if row["orient"] not in ORIENTS:
            failures.append(f"{where}: unknown orientation {row['orient']}")
            continue
        row["key"] = unescape(row["instance"])
        if row["key"] in seen:
            failures.append(f"{where}: {row['instance']} is listed twice")
            continue
        seen.add(row["key"])
        row["line"] = number
        rows.append(row)
    return rows


# DEF

class Def:
    def __init__(self):
        self.dbu = None
        self.components = {}       # key -> (name, master, status, x, y, orient)
        self.ambiguous = set()
        self.pin_nets = {}         # (key, pin) -> (net, special)
        self.net_pins = {}         # net -> [(key or None for a port, pin)]
        self.special_wildcards = {}
        self.problems = []

    def problem(self, number, text):
        self.problems.append(f"DEF line {number}: {text}")


def parse_component(tokens):
    name, master = tokens[1], tokens[2]
    status, x, y, orient = "UNPLACED", None, None, None
    at = 3
    while at < len(tokens):
        if tokens[at] != "+" or at + 1 >= len(tokens):
            raise ValueError(f"unexpected {tokens[at]}")
        option = tokens[at + 1]
        if option in ("FIXED", "PLACED", "COVER"):
            if tokens[at + 2] != "(" or tokens[at + 5] != ")":
                raise ValueError(f"unreadable + {option}")
            status, x, y, orient = option, int(tokens[at + 3]), int(tokens[at + 4]), tokens[at + 6]
            if orient not in ORIENTS:
                raise ValueError(f"unknown orientation {orient}")
            at += 7
        elif option == "UNPLACED":
            status = option
            at += 2
        elif option in COMPONENT_OPTIONS:
            at += 2
            while at < len(tokens) and tokens[at] != "+":
                at += 1
        else:
            raise ValueError(f"unknown option + {option}")
    return name, master, status, x, y, orient


def header_end(tokens):
    """Index of the first '+' outside a connection, or None."""
    depth = 0
    for at, token in enumerate(tokens):
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == "+" and depth == 0:
            return at
    return None


def parse_connections(tokens):
    connections = []
    at = 2
    while at < len(tokens):
        if tokens[at] != "(":
            raise ValueError(f"unexpected {tokens[at]} among the connections")
        close = tokens.index(")", at)
        inside = tokens[at + 1:close]
        if len(inside) == 4 and inside[2:] == ["+", "SYNTHESIZED"]:
            inside = inside[:2]
        if len(inside) != 2:
            raise ValueError(f"unreadable connection ( {' '.join(inside)} )")
        connections.append((inside[0], inside[1]))
        at = close + 1
    return connections


def record_net(design, number, section, tokens, wanted):
    try:
        connections = parse_connections(tokens)
    except ValueError as error:
        design.problem(number, f"net {tokens[1]}: {error}")
        return
    net = tokens[1]
    special = section == "SPECIALNETS"
    keys = []
    for instance, pin in connections:
        if instance == "PIN":
            keys.append((None, pin))
        elif instance == "*":
            if special:
                design.special_wildcards.setdefault(pin, net)
            else:
                design.problem(number, f"net {net} has a wildcard connection ( * {pin} ), which is not resolved here")
        else:
            key = unescape(instance)
            if key not in design.components:
                design.problem(number, f"net {net} connects {instance}, which is not a component")
            keys.append((key, pin))
    if any(key is not None and (key in wanted or key.startswith(PREFIX)) for key, _ in keys):
        design.net_pins[net] = keys
        for key, pin in keys:
            if key is not None:
                design.pin_nets[(key, pin)] = (net, special)


def read_def(path, wanted):
    design = Def()
    section, expected, count = None, None, 0
    pending, in_body, pending_line = [], False, 0
    ended = False

    def finish(number, tokens):
        nonlocal section, expected, count
        if section is None:
            word = tokens[0]
            if word in DEF_SECTIONS:
                section, count = word, 0
                try:
                    expected = int(tokens[1]) if len(tokens) > 1 else None
                except ValueError:
                    design.problem(number, f"section {word} has an unreadable count")
                    expected = None
            elif word in DEF_STATEMENTS:
                if word == "UNITS":
                    try:
                        design.dbu = int(tokens[3])
                    except (IndexError, ValueError):
                        design.problem(number, "unreadable UNITS")
            else:
                design.problem(number, f"unknown statement {' '.join(tokens[:3])}")
            return
        if section == "PROPERTYDEFINITIONS":
            return
        if tokens[0] != "-" or len(tokens) < 2:
            design.problem(number, f"unreadable statement in {section}: {' '.join(tokens[:4])}")
            return
        count += 1
        if section == "COMPONENTS":
            try:
                name, master, status, x, y, orient = parse_component(tokens)
            except (IndexError, ValueError) as error:
                design.problem(number, f"unreadable component {tokens[1]} ({error})")
                return
            key = unescape(name)
            if key in design.components:
                design.ambiguous.add(key)
            design.components[key] = (name, master, status, x, y, orient)
        elif section in NET_SECTIONS:
            cut = header_end(tokens)
            record_net(design, number, section, tokens[:cut], wanted)

    try:
        handle = open(path, errors="replace")
    except OSError as error:
        design.problems.append(f"DEF {path} cannot be read ({error})")
        return design
    with handle:
        for number, line in enumerate(handle, 1):
            if "#" in line:
                line = COMMENT.sub("", line)
            tokens = QUOTED.findall(line) if '"' in line else line.split()
            if not tokens:
                continue
            if ended:
                design.problem(number, "text after END DESIGN")
                break

            # net geometry after the connections is only scanned for its end
            if in_body:
                if ";" not in tokens:
                    continue
                tokens = tokens[tokens.index(";") + 1:]
                finish(pending_line, pending)
                pending, in_body = [], False

            while tokens:
                if not pending:
                    pending_line = number
                    if tokens[0] == "END":
                        name = tokens[1] if len(tokens) > 1 else ""
                        if name == "DESIGN" and section is None:
                            ended = True
                        elif name != section:
                            design.problem(number, f"END {name} inside {section or 'no section'}")
                        elif expected is not None and count != expected:
                            design.problem(number, f"{section} holds {count} statements, its header says {expected}")
                        section = None
                        tokens = tokens[2:]
                        continue
                    if section is None and tokens[0] == "PROPERTYDEFINITIONS":
                        section, expected, count = "PROPERTYDEFINITIONS", None, 0
                        tokens = tokens[1:]
                        continue
                    if section is None and tokens[0] == "BEGINEXT":
                        design.problem(number, "extension blocks (BEGINEXT) are not read")
                if ";" in tokens:
                    stop = tokens.index(";")
                    pending.extend(tokens[:stop])
                    tokens = tokens[stop + 1:]
                    if pending:
                        finish(pending_line, pending)
                    else:
                        design.problem(number, "empty statement")
                    pending = []
                    continue
                pending.extend(tokens)
                tokens = []
                if section is not None and section != "COMPONENTS" and "+" in pending:
                    cut = header_end(pending) if section in NET_SECTIONS else pending.index("+")
                    if cut is not None:
                        del pending[cut:]
                        in_body = True
    if pending or in_body:
        design.problem(pending_line, "statement has no closing ';'")
    if section is not None:
        design.problems.append(f"DEF {path}: section {section} is not closed")
    if not ended:
        design.problems.append(f"DEF {path}: no END DESIGN, the file may be cut short")
    if design.dbu is None:
        design.problems.append(f"DEF {path}: no UNITS DISTANCE MICRONS")
    return design


# GEOMETRY

def outline(place, size, dbu):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = x / dbu, y / dbu
    return left, bottom, left + width, bottom + height


def gap(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def centre_distance(first, second):
    return math.hypot((first[0] + first[2] - second[0] - second[2]) / 2,
                      (first[1] + first[3] - second[1] - second[3]) / 2)


def match(candidates, count):
    """Pair each revision cell with a spare of its own, by augmenting paths."""
    owner = {}

    def assign(cell, visited):
        for spare in candidates[cell]:
            if spare in visited:
                continue
            visited.add(spare)
            if spare not in owner or assign(owner[spare], visited):
                owner[spare] = cell
                return True
        return False

    for cell in range(count):
        assign(cell, set())
    return {cell: spare for spare, cell in owner.items()}


# CHECKS

def check(args):
    failures = []
    macros = read_lefs(args.lef, failures)
    if not any(macro["pins"] for macro in macros.values()):
        failures.append("no cell macro in the LEF files given, so nothing else is checked")
        return failures, [], 0, 0
    rows = read_list(args.list, failures)
    listed = {row["key"]: row for row in rows}
    design = read_def(args.def_file, set(listed))
    if len(design.problems) > SHOWN_LIMIT:
        hidden = len(design.problems) - SHOWN_LIMIT
        failures += design.problems[:SHOWN_LIMIT] + [f"... and {hidden} more unreadable DEF statements"]
    else:
        failures += design.problems
    dbu = design.dbu or 1000
    components = design.components

    def label(key):
        return components[key][0] if key in components else f"{key} (named by a net, not a component)"

    def microns(value):
        return f"{value / dbu:.4f}".rstrip("0").rstrip(".")

    def size_of(master):
        macro = macros.get(master)
        return macro["size"] if macro and macro["size"] else None

    # placement against the list
    places = {}
    unknown = defaultdict(list)
    for row in rows:
        name, key = row["instance"], row["key"]
        found = components.get(key)
        if found is None:
            failures.append(f"missing: {row['group']} {row['role']} {name} ({row['master']}) is not in the DEF")
            continue
        if key in design.ambiguous:
            failures.append(f"ambiguous: {name} names more than one DEF component")
        _, master, status, x, y, orient = found
        if master != row["master"]:
            failures.append(f"resized: {name} is {master} in the DEF, listed as {row['master']}")
        if status == "UNPLACED" or x is None:
            failures.append(f"unplaced: {name} has no place in the DEF")
            continue
        if abs(row["x"] * dbu - x) > 0.5 or abs(row["y"] * dbu - y) > 0.5 or orient != row["orient"]:
            failures.append(f"moved: {name} is at ({microns(x)}, {microns(y)}) {orient} in the DEF, "
                            f"listed at ({row['x']:g}, {row['y']:g}) {row['orient']}")
        if status != "FIXED":
            failures.append(f"not fixed: {name} is {status} in the DEF")
        size = size_of(master)
        if size is None:
            unknown[master].append(name)
        else:
            places[key] = outline((x, y, orient), size, dbu)

    for master, names in sorted(unknown.items()):
        failures.append(f"no LEF size for {master} ({len(names)} cells, first {names[0]})")

    # prefix reserved for listed cells
    for key, (name, master, _, x, y, _) in components.items():
        if key.startswith(PREFIX) and key not in listed:
            where = f" at ({microns(x)}, {microns(y)})" if x is not None else ""
            failures.append(f"unlisted: {name} ({master}){where} starts with {PREFIX} but is not in the list")

    # revision cells in the DEF but not in the list
    revision_found = [key for key, value in components.items() if REVISION_MARK in key and tie_kind(value[1])]
    for key in revision_found:
        if key not in listed:
            failures.append(f"unlisted: revision cell {components[key][0]} ({components[key][1]}) is not in the list")

    # group mix and span
    groups = defaultdict(list)
    for row in rows:
        if row["role"] == "spare":
            groups[row["group"]].append(row)
    if not groups:
        failures.append("no spare group is listed")
    spare_found = [key for key in components if key.startswith(PREFIX)]
    if not spare_found:
        failures.append(f"no component named {PREFIX}* in the DEF, so the layout has no spare cells")
    for group, members in sorted(groups.items()):
        mix = Counter(row["master"] for row in members)
        for kind, wanted in GROUP_MIX.items():
            have = mix.pop(kind + SUFFIX, 0)
            if have != wanted:
                failures.append(f"mix: {group} lists {have} {kind}{SUFFIX}, needs {wanted}")
        for master, have in sorted(mix.items()):
            failures.append(f"mix: {group} lists {have} {master}, which is not a spare type")
        placed = [row for row in members if row["key"] in places]
        worst = (0.0, None, None)
        for at, first in enumerate(placed):
            for second in placed[at + 1:]:
                distance = gap(places[first["key"]], places[second["key"]])
                if distance > worst[0]:
                    worst = (distance, first, second)
        if worst[0] > GROUP_SPAN:
            failures.append(f"spread: {group} has {worst[1]['instance']} and {worst[2]['instance']} "
                            f"{worst[0]:.2f} um apart (outline to outline, limit {GROUP_SPAN:g} um)")

    # ECO-used cells
    used = set()
    for name in args.used:
        key = unescape(name)
        if key not in listed or listed[key]["role"] == "revision":
            failures.append(f"--used {name} is not a listed spare cell")
        used.add(key)

    def pin_names(key):
        macro = macros.get(components[key][1])
        return signal_pins(macro) if macro else None

    def direction(key, pin):
        macro = macros.get(components[key][1]) if key in components else None
        if macro is None or pin not in macro["pins"]:
            return None
        return macro["pins"][pin]["direction"]

    def net_of(key, pin):
        if (key, pin) in design.pin_nets:
            return design.pin_nets[(key, pin)]
        if pin in design.special_wildcards:
            return design.special_wildcards[pin], True
        return None

    # connections of unused spares
    for group, members in sorted(groups.items()):
        ties = {}
        for row in members:
            kind = tie_kind(row["master"])
            if kind and row["key"] in components:
                ties[row["key"]] = kind
        members_keys = {row["key"] for row in members}
        for row in members:
            key, name = row["key"], row["instance"]
            if key not in components or key in used:
                continue
            pins = pin_names(key)
            if pins is None:
                continue
            inputs, outputs = pins
            if key in ties:
                for pin in outputs:
                    connected = net_of(key, pin)
                    if connected is None:
                        continue
                    net, special = connected
                    if special:
                        failures.append(f"tie: {name} {pin} is on special net {net}")
                        continue
                    for other, other_pin in design.net_pins[net]:
                        if other == key and other_pin == pin:
                            continue
                        if other is None:
                            failures.append(f"tie: net {net} of {name} reaches port {other_pin}")
                        elif other not in members_keys:
                            failures.append(f"tie: net {net} of {name} reaches {label(other)} {other_pin}, "
                                            f"outside {group}")
                        elif direction(other, other_pin) != "INPUT":
                            failures.append(f"tie: net {net} of {name} has a second driver "
                                            f"{label(other)} {other_pin}")
                continue
            for pin in inputs:
                connected = net_of(key, pin)
                if connected is None:
                    failures.append(f"floating: {name} {pin} is on no net")
                    continue
                net, special = connected
                if special:
                    failures.append(f"untied: {name} {pin} is on special net {net}, not on a tie of {group}")
                    continue
                drivers = [(other, other_pin) for other, other_pin in design.net_pins[net]
                           if other is None or direction(other, other_pin) != "INPUT"]
                own = [other for other, _ in drivers if other in ties]
                if len(drivers) == 1 and own:
                    continue
                if not drivers:
                    failures.append(f"floating: {name} {pin} is on net {net}, which has no driver")
                else:
                    text = ", ".join(f"port {other_pin}" if other is None else f"{label(other)} {other_pin}"
                                     + ("" if direction(other, other_pin) else " (no LEF pin)")
                                     for other, other_pin in drivers)
                    failures.append(f"untied: {name} {pin} is on net {net}, driven by {text}, "
                                    f"not by a tie cell of {group} alone")
            for pin in outputs:
                connected = net_of(key, pin)
                if connected is not None:
                    failures.append(f"connected: {name} {pin} is on net {connected[0]} but not named with --used")

    # revision cells and their spares
    revisions = [row for row in rows if row["role"] == "revision"]
    revision_spares = [row for row in rows if row["role"] == "revision_spare"]
    for row in revision_spares:
        key = row["key"]
        if not tie_kind(row["master"]):
            failures.append(f"revision: spare {row['instance']} is {row['master']}, not a tie cell")
        if key in components and key not in used:
            pins = pin_names(key)
            for pin in (pins[1] if pins else []):
                connected = net_of(key, pin)
                if connected is not None:
                    failures.append(f"connected: {row['instance']} {pin} is on net {connected[0]} "
                                    f"but not named with --used")
    candidates = []
    for row in revisions:
        kind = tie_kind(row["master"])
        if not kind:
            failures.append(f"revision: {row['instance']} is {row['master']}, not a tie cell")
        near = []
        for index, spare in enumerate(revision_spares):
            if kind and tie_kind(spare["master"]) == TIE_KINDS[kind] and row["key"] in places \
                    and spare["key"] in places:
                if centre_distance(places[row["key"]], places[spare["key"]]) <= REVISION_REACH:
                    near.append(index)
        candidates.append(near)
    pairs = match(candidates, len(revisions))
    for index, row in enumerate(revisions):
        kind = tie_kind(row["master"])
        if index in pairs or not kind or row["key"] not in places:
            continue
        opposite = TIE_KINDS[kind]
        distances = [(centre_distance(places[row["key"]], places[spare["key"]]), spare["instance"])
                     for spare in revision_spares
                     if tie_kind(spare["master"]) == opposite and spare["key"] in places]
        nearest = f"nearest {min(distances)[1]} at {min(distances)[0]:.2f} um" if distances else f"no {opposite} spare"
        reason = "shared with another revision cell" if distances and min(distances)[0] <= REVISION_REACH else nearest
        failures.append(f"revision: {row['instance']} ({kind}) has no spare {opposite} of its own within "
                        f"{REVISION_REACH:g} um centre to centre ({reason})")
    paired = set(pairs.values())
    for index, spare in enumerate(revision_spares):
        if index not in paired and spare["key"] in places:
            failures.append(f"revision: spare {spare['instance']} is not beside a revision cell of the other value")

    # counts
    table = []
    listed_types = Counter(cell_type(row["master"]) for row in rows if row["role"] != "revision")
    found_types = Counter(cell_type(components[key][1]) for key in spare_found)
    for kind in list(GROUP_MIX) + sorted((set(listed_types) | set(found_types)) - set(GROUP_MIX)):
        table.append((kind, listed_types[kind], found_types[kind]))
    whole = sum(1 for members in groups.values() if all(row["key"] in components for row in members))
    table.append(("groups", len(groups), whole))
    table.append(("revision bits", len(revisions), len(revision_found)))
    table.append(("revision spares", len(revision_spares),
                  sum(1 for row in revision_spares if row["key"] in components)))
    # reach: the logic cell farthest from the nearest group centre
    centres = []
    for members in groups.values():
        boxes = [places[row["key"]] for row in members if row["key"] in places]
        if boxes:
            centres.append((sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes),
                            sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)))
    if centres:
        farthest = (0.0, None)
        spare_keys = set(spare_found)
        for key, (name, master, status, x, y, orient) in components.items():
            if key in spare_keys or not size_of(master) or master.startswith(REACH_SKIPPED):
                continue
            reach = min(abs(x / dbu - cx) + abs(y / dbu - cy) for cx, cy in centres)
            if reach > farthest[0]:
                farthest = (reach, (x / dbu, y / dbu))
        if farthest[1]:
            table.append((f"farthest logic cell {farthest[0]:.1f} um from a group centre "
                          f"(Manhattan), at ({farthest[1][0]:.1f}, {farthest[1][1]:.1f})", "", ""))
    return failures, table, len(groups), len(revisions)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF (repeatable)")
    parser.add_argument("--list", required=True, help="spares.csv written at placement")
    parser.add_argument("--used", action="append", default=[], help="spare cell used by an ECO (repeatable)")
    parser.add_argument("--report", help="file for the table of counts")
    args = parser.parse_args()

    failures, table, groups, revisions = check(args)
    for failure in failures:
        print(f"FAIL  {failure}")
    lines = [f"{'type':<16} {'listed':>6} {'found':>6}"]
    lines += [f"{kind:<16} {listed:>6} {found:>6}" for kind, listed, found in table]
    if failures:
        verdict = f"SPARES FAIL: {len(failures)} failure{'s' if len(failures) > 1 else ''} in {args.def_file}"
    else:
        verdict = f"SPARES PASS: {groups} groups and {revisions} revision bits in {args.def_file}"
    print("\n".join(lines))
    print(verdict)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines + [verdict]) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
