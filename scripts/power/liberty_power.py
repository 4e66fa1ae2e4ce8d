#!/usr/bin/env python3
"""Power of each instance from its Liberty tables and the timer's pin activity."""

import argparse
import bisect
import collections
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!+\-\[\]]+|[{}():;,]')
UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attrs[name] = unquote(tokens[position + 1])
                position += 2
            elif tokens[position] == "(":
                args = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    group.attrs.setdefault(name, args)
            if position < len(tokens) and tokens[position] == ";":
                position += 1

    root = Group("root", [])
    body(root)
    return root.groups[0]


def scale(unit_text):
    match = re.match(r"1?\s*([fpnum])?", unit_text.strip().strip('"').lower())
    return UNITS.get(match.group(1), 1.0)


def numbers(values):
    return [float(value) for entry in values for value in entry.split(",") if value.strip()]


class Table:
    """A power table, looked up by slew (ns) and load (pF)."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.values = numbers(group.attrs.get("values", ["0"]))
        self.axes = []
        for index in (1, 2):
            variable = template.get(f"variable_{index}")
            points = group.attrs.get(f"index_{index}") or template.get(f"index_{index}")
            if variable and points:
                self.axes.append(("load" if "capacitance" in variable else "slew", numbers(points)))

    def lookup(self, slew, load):
        if not self.axes:
            return self.values[0]
        point = [slew if kind == "slew" else load for kind, _ in self.axes]
        weights = []
        for value, (_, axis) in zip(point, self.axes):
            if len(axis) == 1:
                weights.append([(0, 1.0)])
                continue
            upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
            fraction = (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
            weights.append([(upper - 1, 1.0 - fraction), (upper, fraction)])
        width = len(self.axes[1][1]) if len(self.axes) == 2 else 1
        total = 0.0
        for row, row_weight in weights[0]:
            for column, column_weight in weights[1] if len(weights) == 2 else [(0, 1.0)]:
                total += row_weight * column_weight * self.values[row * width + column]
        return total


def probability(expression, duty):
    """Chance that a when expression holds, with its pins taken as independent."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!()*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def atom():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = 1.0 - atom()
        elif token == "(":
            value = either()
            position += 1
        elif token in ("0", "1"):
            value = float(token)
        else:
            value = duty.get(token, 0.5)
        while peek() == "'":
            value = 1.0 - value
            position += 1
        return value

    def both():
        nonlocal position
        value = atom()
        while peek() and peek() not in ("+", "|", ")"):
            if peek() == "^":
                position += 1
                other = atom()
                value = value * (1.0 - other) + other * (1.0 - value)
            else:
                if peek() in ("*", "&"):
                    position += 1
                value *= atom()
        return value

    def either():
        nonlocal position
        value = both()
        while peek() in ("+", "|"):
            position += 1
            other = both()
            value = value + other - value * other
        return value

    return either()


def weighted(entries, duty):
    """Weights of a pin's power groups: each condition by its chance, the default by what is left."""
    conditioned = [(entry, probability(entry[0]["when"], duty)) for entry in entries if "when" in entry[0]]
    defaults = [entry for entry in entries if "when" not in entry[0]]
    rest = max(0.0, 1.0 - sum(weight for _, weight in conditioned))
    return conditioned + [(entry, rest / len(defaults)) for entry in defaults]


def state_weighted(entries, duty, states):
    """Weights of a pin's power groups over counted pin states, each state with its share of the edges."""
    weights = collections.defaultdict(float)
    for state, share in states:
        values = dict(duty)
        values.update(state)
        for entry, weight in weighted(entries, values):
            weights[id(entry)] += share * weight
    return [(entry, weights[id(entry)]) for entry in entries]


class Library:
    def __init__(self, path):
        library = parse_liberty(path)
        self.energy = scale(library.attrs.get("capacitive_load_unit", ["1", "pf"])[1][0])
        self.leakage = scale(library.attrs.get("leakage_power_unit", "1nW"))
        self.voltage = float(library.attrs.get("nom_voltage", "1.0"))
        templates = {}
        for group in library.groups:
            if group.kind in ("power_lut_template", "lu_table_template"):
                templates[group.args[0]] = group.attrs
        self.cells = {}
        for cell in library.all("cell"):
            pins = {}
            for pin in cell.all("pin") + cell.all("bus") + [pin for bus in cell.all("bus") for pin in bus.all("pin")]:
                groups = []
                for group in pin.all("internal_power"):
                    tables = {kind: Table(table, templates) for kind in ("rise_power", "fall_power")
                              for table in group.all(kind)}
                    groups.append((group.attrs, tables))
                for name in pin.args:
                    if groups or name not in pins:
                        pins[name] = groups
            self.cells[cell.args[0]] = (pins, float(cell.attrs.get("cell_leakage_power", "0")))


def instance_power(library, cell, pins, states=None):
    """Internal, switching and leakage power in watts of one instance.

    states gives, for a clock pin, the counted states of the pins that its
    power groups depend on, so that exclusive enables are not taken as
    independent.
    """
    pin_groups, leakage = library.cells[cell]
    duty = {pin["pin"]: float(pin["duty"]) for pin in pins}
    by_name = {pin["pin"]: pin for pin in pins}
    internal = 0.0
    clock_internal = 0.0
    switching = 0.0
    for pin in pins:
        density = float(pin["density"])
        groups = pin_groups.get(pin["pin"]) or pin_groups.get(re.sub(r"\[\d+\]$", "", pin["pin"]), [])
        if pin["direction"] == "output":
            load = float(pin["load"])
            switching += 0.5 * load * 1e-12 * library.voltage ** 2 * density
            related = collections.defaultdict(list)
            for attrs, tables in groups:
                related[attrs.get("related_pin", "")].append((attrs, tables))
            causes = {name: float(by_name[name]["density"]) for name in related if name in by_name}
            total = sum(causes.values())
            for name, entries in related.items():
                if not total or not causes.get(name):
                    continue
                source = by_name[name]
                slew = 0.5 * (float(source["slew_rise"]) + float(source["slew_fall"]))
                energy = 0.0
                for (_, tables), weight in weighted(entries, duty):
                    energy += weight * average(tables, slew, slew, load)
                internal += causes[name] / total * energy * library.energy * density
        else:
            energy = 0.0
            pin_states = (states or {}).get(pin["pin"])
            for (_, tables), weight in (state_weighted(groups, duty, pin_states) if pin_states
                                        else weighted(groups, duty)):
                energy += weight * average(tables, float(pin["slew_rise"]), float(pin["slew_fall"]), 0.0)
            internal += energy * library.energy * density
            if pin["clock"] == "1":
                clock_internal += energy * library.energy * density
    return internal, switching, leakage * library.leakage, clock_internal


def average(tables, slew_rise, slew_fall, load):
    energies = []
    if "rise_power" in tables:
        energies.append(tables["rise_power"].lookup(slew_rise, load))
    if "fall_power" in tables:
        energies.append(tables["fall_power"].lookup(slew_fall, load))
    return sum(energies) / 2.0 if energies else 0.0


ROWS = [
    ("flop", "clock", "flops, clock pins"),
    ("flop", "internal", "flops, data pins and Q"),
    ("flop", "switching", "flop output nets"),
    ("clock_gate", "active", "clock gates and gated clock nets"),
    ("clock_mux", "active", "test clock muxes and their branches"),
    ("clock_tree", "active", "clock tree cells and nets"),
    ("logic", "active", "logic behind the flops"),
    ("sram", "active", "SRAMs"),
    (None, "leakage", "leakage of all core cells"),
]


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table]


def plain(name):
    """An instance name without the escapes that the database puts before brackets."""
    return name.replace("\\", "")


def read_accesses(path):
    """Counted states of each SRAM clock pin: {instance: {pin: [(state, share)]}}, and the edge counts."""
    edges = collections.defaultdict(lambda: collections.defaultdict(list))
    for row in read_table(path):
        try:
            state = {name: float(value) for name, value in (item.split("=") for item in row["state"].split(","))}
            count = int(row["edges"])
        except (KeyError, ValueError) as error:
            sys.exit(f"FAIL {path}: unreadable row {row} ({error})")
        edges[row["instance"]][row["pin"]].append((state, count))
    shares = {}
    for instance, by_pin in edges.items():
        shares[instance] = {}
        for pin, counted in by_pin.items():
            total = sum(count for _, count in counted)
            shares[instance][pin] = [(state, count / total) for state, count in counted]
    return shares, edges


def liberty_table(folder, liberty, accesses=None):
    libraries = [Library(path) for path in liberty]
    cell_library = {cell: library for library in libraries for cell in library.cells}
    instances = collections.OrderedDict()
    for row in read_table(f"{folder}/pins.tsv"):
        instances.setdefault((row["instance"], row["cell"], row["part"]), []).append(row)
    unknown = sorted({cell for _, cell, _ in instances if cell not in cell_library})
    if unknown:
        sys.exit(f"FAIL no Liberty for {', '.join(unknown)}")
    rows = []
    for (name, cell, part), pins in instances.items():
        states = None
        if accesses is not None and part == "sram":
            if plain(name) not in accesses:
                sys.exit(f"FAIL no counted accesses of {plain(name)}")
            states = accesses[plain(name)]
        internal, switching, leakage, clock = instance_power(cell_library[cell], cell, pins, states)
        rows.append({"instance": name, "cell": cell, "part": part, "internal_w": internal,
                     "switching_w": switching, "leakage_w": leakage, "clock_pin_w": clock})
    with open(f"{folder}/liberty.tsv", "w") as out:
        out.write("instance\tcell\tpart\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w\n")
        for row in rows:
            out.write("\t".join([row["instance"], row["cell"], row["part"]] + [
                f"{row[key]:.6e}" for key in ("internal_w", "switching_w", "leakage_w", "clock_pin_w")]) + "\n")
    return rows


def breakdown(rows):
    sums = collections.defaultdict(float)
    cells = collections.Counter()
    for row in rows:
        part = row["part"]
        internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        clock = float(row["clock_pin_w"])
        cells[part] += 1
        if part == "flop":
            sums["flop", "clock"] += clock
            sums["flop", "internal"] += internal - clock
            sums["flop", "switching"] += switching
        else:
            sums[part, "active"] += internal + switching
        sums[None, "leakage"] += leakage
    return sums, cells


def clock_energy(library, cell, pins, pin, state):
    """Energy in joules of one cycle of a clock pin with its instance's pins held in one state."""
    duty = {row["pin"]: float(row["duty"]) for row in pins}
    row = next(row for row in pins if row["pin"] == pin)
    groups = library.cells[cell][0].get(pin, [])
    energy = 0.0
    for (_, tables), weight in state_weighted(groups, duty, [(state, 1.0)]):
        energy += weight * 2.0 * average(tables, float(row["slew_rise"]), float(row["slew_fall"]), 0.0)
    return energy * library.energy


def enable_summary(folder):
    """Duty and transition density of the SRAMs' enable pins, as the calculation took them."""
    rows = [row for row in read_table(f"{folder}/pins.tsv")
            if row["part"] == "sram" and row["pin"] in ("A_MEN", "B_MEN")]
    if not rows:
        return None
    return (len(rows), max(float(row["duty"]) for row in rows), max(float(row["density"]) for row in rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of power.tcl for one mode")
    parser.add_argument("mode", choices=["func", "shift", "mbist"])
    parser.add_argument("liberty", nargs="+", help="Liberty of the core cells and SRAMs")
    parser.add_argument("--accesses", help="counted SRAM clock pin states of the memory test run (mbist)")
    args = parser.parse_args()
    notes = dict(line.rstrip("\n").split("\t", 1) for line in open(f"{args.folder}/notes.txt"))
    if args.mode == "mbist" and not args.accesses:
        sys.exit("FAIL the memory test load needs --accesses")

    timer = [row for row in read_table(f"{args.folder}/timer.tsv") if row["part"] != "pad"]
    timer_total = sum(float(row[key]) for row in timer for key in ("internal_w", "switching_w", "leakage_w"))
    workload = notes["workload"] == "1"
    accesses, edges = read_accesses(args.accesses) if args.mode == "mbist" else (None, None)
    liberty = [] if workload else liberty_table(args.folder, args.liberty, accesses)

    # Shift power is the Liberty calculation. Functional power is the timer's,
    # on the sign-off workload once there is one. The memory test's is the
    # timer's on its simulated activity, with each SRAM from its Liberty and
    # counted accesses, since the timer takes a macro's enables as independent.
    if args.mode == "shift":
        load = liberty
    elif args.mode == "mbist":
        srams = {row["instance"]: row for row in liberty}
        missing = sorted({row["instance"] for row in timer if row["part"] == "sram"} ^ set(srams))
        if missing:
            sys.exit(f"FAIL SRAMs without a Liberty row or without an instance: {', '.join(missing)}")
        load = [srams.get(row["instance"], row) for row in timer]
    else:
        load = timer
    watts = collections.OrderedDict(
        (row["instance"], sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))) for row in load)
    switching = {row["instance"]: float(row["switching_w"]) for row in load}
    sinks = collections.defaultdict(list)
    for row in read_table(f"{args.folder}/clock_sinks.tsv"):
        if row["sink"] in watts:
            sinks[row["driver"]].append(row["sink"])
    for driver, names in sinks.items():
        watts[driver] -= switching[driver]
        for name in names:
            watts[name] += switching[driver] / len(names)
    with open(f"{args.folder}/load.tsv", "w") as out:
        out.write("instance\tpower_w\n")
        for name, value in watts.items():
            out.write(f"{name}\t{value:.6e}\n")
    load_total = sum(watts.values())

    with open(f"{args.folder}/power.txt", "w") as out:
        out.write(f"{args.mode} power of the core at the slow corner\n")
        out.write(f"activity: {notes['activity']}\n")
        out.write(f"parasitics: {notes['parasitics']}, clock tree: {notes['clock_tree']}\n")
        if liberty and args.mode != "mbist":
            sums, cells = breakdown(liberty)
            out.write(f"\n{'from the Liberty tables':40s} {'cells':>7s} {'mW':>9s}\n")
            for part, kind, text in ROWS:
                count = cells[part] if part and kind in ("clock", "active") else ""
                out.write(f"{text:40s} {count!s:>7s} {1e3 * sums[part, kind]:9.3f}\n")
            total = sum(sums.values())
            out.write(f"{'total':40s} {'':>7s} {1e3 * total:9.3f}\n")
        if args.mode == "mbist":
            parts = collections.defaultdict(float)
            cells = collections.Counter()
            for row in load:
                cells[row["part"]] += 1
                parts[row["part"]] += sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
            out.write(f"\n{'by part, SRAMs from Liberty and accesses':40s} {'cells':>7s} {'mW':>9s}\n")
            for part in sorted(parts, key=lambda name: -parts[name]):
                out.write(f"{part:40s} {cells[part]:7d} {1e3 * parts[part]:9.3f}\n")
            libraries = [Library(path) for path in args.liberty]
            cell_library = {cell: library for library in libraries for cell in library.cells}
            pins = collections.defaultdict(list)
            for row in read_table(f"{args.folder}/pins.tsv"):
                pins[row["instance"]].append(row)
            timer_sram = {row["instance"]: sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
                          for row in timer if row["part"] == "sram"}
            out.write(f"\n{'SRAM clock pin':58s} {'state':24s} {'edges':>7s} {'pJ':>8s}\n")
            for name in sorted(srams):
                for pin, counted in sorted(edges[plain(name)].items()):
                    for state, count in counted:
                        energy = clock_energy(cell_library[srams[name]["cell"]], srams[name]["cell"], pins[name], pin, state)
                        text = ",".join(f"{key[2:]}={int(value)}" for key, value in state.items())
                        out.write(f"{plain(name) + '/' + pin:58s} {text:24s} {count:7d} {1e12 * energy:8.3f}\n")
            out.write(f"\n{'SRAM':58s} {'mW':>8s} {'timer mW':>9s}\n")
            for name in sorted(srams):
                out.write(f"{plain(name):58s} {1e3 * watts[name]:8.3f} {1e3 * timer_sram[name]:9.3f}\n")
        enables = enable_summary(args.folder) if liberty else None
        if enables:
            out.write(f"\nSRAM enable pins: {enables[0]}, highest duty {enables[1]:.4f}, "
                      f"highest transition density {enables[2]:.4g} per s\n")
        source = "sign-off workload" if workload else "timer"
        out.write(f"\n{source} total: {1e3 * timer_total:.3f} mW\n")
        out.write(f"load_mw {1e3 * load_total:.3f}\n")
    sys.stdout.write(open(f"{args.folder}/power.txt").read())


if __name__ == "__main__":
    main()
