"""Judges the read-back of the hand-off views and writes the summary."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

results = []


def result(passed, item, text):
    results.append(f"{'PASS' if passed else 'FAIL'}  {item:<26} {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Layout
def check_gds(view, config, top, die):
    signed = Path(config["files"]["gds"])
    same = signed.exists() and sha256(view) == sha256(signed)
    result(same, "gds copy", f"sha256 {sha256(view)[:16]}, {'equal to' if same else 'differs from'} "
           f"{signed}, the GDS that sign-off DRC and LVS read")

    import klayout.db as db
    layout = db.Layout()
    layout.read(str(view))
    tops = [cell.name for cell in layout.top_cells()]
    result(tops == [top], "gds top cell", f"{tops}")
    box = layout.top_cells()[0].dbbox() if tops else db.DBox()
    found = [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)]
    result(found == die, "gds bounding box", f"{found} um, die {die} um")


def die_of(def_path):
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return [round(value / units, 3) for value in numbers]
    sys.exit(f"no DIEAREA in {def_path}")


def session_lines(folder, session):
    status = Path(folder, f"{session}.status")
    listing = Path(folder, f"{session}.txt")
    lines = listing.read_text().splitlines() if listing.exists() else []
    if not status.exists() or status.read_text().strip() != "0" or not lines:
        result(False, session, f"session ended with {status.read_text().strip() if status.exists() else 'no status'}, "
               f"see {Path(folder, session + '.log')}")
        return []
    return lines


# Netlists
def read_netlist(path):
    ports, assigns, instances = {}, set(), {}
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    for statement in re.split(r";\s*\n", text):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            ports[statement.split()[-1]] = statement
        elif keyword == "assign":
            assigns.add(statement)
        else:
            match = re.match(r"(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
            if not match:
                sys.exit(f"cannot read {path}: {statement[:120]}")
            pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
            instances[match.group(2).strip()] = (match.group(1), {pin: net.strip() for pin, net in pins.items()})
    return ports, assigns, instances


def physical_masters(lefs):
    masters, name = set(), None
    for lef in lefs:
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["CLASS"] and name and (words[1] == "COVER" or words[1:3] in (["CORE", "SPACER"], ["PAD", "SPACER"])):
                masters.add(name)
    return masters


def check_netlists(plain_path, power_path, lefs):
    plain_ports, plain_assigns, plain = read_netlist(plain_path)
    power_ports, power_assigns, power = read_netlist(power_path)
    supplies = set(power_ports) - set(plain_ports)
    result(bool(supplies) and set(plain_ports) <= set(power_ports), "netlist supply ports",
           f"{sorted(supplies)} only in the power netlist, {len(plain_ports)} ports in both")

    physical = physical_masters(lefs)
    only_power = [name for name in power if name not in plain]
    not_physical = sorted({power[name][0] for name in only_power} - physical)
    only_plain = [name for name in plain if name not in power]
    result(not only_plain and not not_physical, "netlist instances",
           f"{len(plain)} in the plain netlist, {len(power)} in the power netlist; "
           f"{len(only_power)} only in the power one, all fillers, spacers, corners or bond pads"
           + (f"; other masters {not_physical[:5]}" if not_physical else "")
           + (f"; only in the plain one {only_plain[:5]}" if only_plain else ""))

    differing = []
    for name, (master, pins) in plain.items():
        if name not in power:
            continue
        power_master, power_pins = power[name]
        signal_pins = {pin: net for pin, net in power_pins.items() if net not in supplies}
        if master != power_master or pins != signal_pins:
            differing.append(name)
    supplied_plain = [name for name, (_, pins) in plain.items() if set(pins.values()) & supplies]
    result(not differing and not supplied_plain and plain_assigns == power_assigns, "netlist connections",
           f"{len(plain) - len(differing)} instances with the same master and signal connections, "
           f"{len(plain_assigns)} assigns; differing {differing[:5]}, supply pins in the plain one {supplied_plain[:5]}")


def check_equivalence(status, log):
    code = Path(status).read_text().strip() if Path(status).exists() else "missing"
    result(code == "0", "netlist equivalence", f"plain netlist against the RTL, exit {code} (log {log})")


# Constraints
def check_sdc_sources(config, modes):
    for mode in config["mode"]:
        base = Path(f"constraints/owyhee_rtr_{mode['name']}.sdc")
        layout = base.with_name(base.stem + "_layout.sdc")
        read = [str(base)] + ([str(layout)] if layout.exists() else [])
        result(read == mode["sdc"], f"sdc {mode['name']} sources", f"views read {read}, sign-off reads {mode['sdc']}")
    listed = {mode["name"] for mode in config["mode"]}
    result(listed == set(modes), "sdc modes", f"views of {sorted(modes)}, sign-off modes {sorted(listed)}")


# Timing
def reference_figures(report, def_path):
    # Only a sign-off report of this very layout counts
    if not report or not Path(report).exists():
        return f"{report} (missing)", {}
    data = json.loads(Path(report).read_text())
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    if digest not in data.get("inputs", {}).values():
        return f"{report} (a report of another layout)", {}
    return report, {key: float(value) for key, value in data["figures"].items() if key.endswith("_ns")}


def warnings_after(log, marker, end=None):
    text = Path(log).read_text()
    if marker not in text:
        return None
    text = text.split(marker, 1)[1]
    if end and end in text:
        text = text.split(end, 1)[0]
    return [line for line in text.splitlines() if "[WARNING" in line or "[ERROR" in line]


def check_timing(folder, corners, modes, reference, tolerance):
    source, figures = reference
    for corner_name, corner in corners.items():
        for mode in modes:
            stem = Path(folder) / f"timing_{mode}_{corner_name}"
            status = Path(f"{stem}.status").read_text().strip()
            facts = {}
            if Path(f"{stem}.txt").exists():
                for line in Path(f"{stem}.txt").read_text().splitlines():
                    facts[line.split()[0]] = line.split()
            if status != "0" or set(facts) != {"annotation", "timing"}:
                result(False, f"timing {mode} {corner_name}", f"session ended with {status}, see {stem}.log")
                continue
            setup, hold = float(facts["timing"][4]), float(facts["timing"][6])
            annotation = facts["annotation"]
            pad_nets, unloaded, loaded = int(annotation[4]), int(annotation[6]), int(annotation[8])
            log = f"{stem}.log"
            netlist_warnings = [line for line in Path(log).read_text().split("-- parasitics")[0].splitlines()
                                if "[WARNING" in line or "[ERROR" in line]
            if mode == "func":
                result(netlist_warnings == [], f"netlist read ({corner_name})",
                       f"{len(netlist_warnings)} warnings" + "".join(f"; {w}" for w in netlist_warnings[:3]))
            spef_warnings = warnings_after(log, "-- parasitics", "-- constraints")
            sdc_warnings = warnings_after(log, "-- constraints", "-- timing")
            if mode == "func":
                result(spef_warnings == [] and loaded == 0, f"spef {corner_name}",
                       f"read with the plain netlist: {len(spef_warnings or [])} warnings, {loaded} loaded nets "
                       f"without parasitics {annotation[9:]}, besides {pad_nets} bond pad nets (no wire) "
                       f"and {unloaded} unloaded outputs" + "".join(f"; {w}" for w in (spef_warnings or [])[:3]))
            result(sdc_warnings == [], f"sdc {mode} objects ({corner_name})",
                   f"read with the plain netlist: {len(sdc_warnings or [])} warnings"
                   + "".join(f"; {w}" for w in (sdc_warnings or [])[:3]))
            for side, value in (("setup", setup), ("hold", hold)):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key in figures:
                    close = abs(value - figures[key]) <= tolerance
                    result(close, f"slack {side} {mode} {corner_name}",
                           f"{value:+.3f} ns, sign-off {figures[key]:+.3f} ns, within {tolerance} ns")
                else:
                    results.append(f"NOTE  {f'slack {side} {mode} {corner_name}':<26} {value:+.3f} ns, no sign-off figure in {source}")
    if not any(line.startswith(("PASS  slack", "FAIL  slack")) for line in results):
        result(False, "slack", f"no sign-off figure to compare with in {source}")


# Timing models
def top_ports(plain_path):
    ports, _, _ = read_netlist(plain_path)
    found = {}
    for name, declaration in ports.items():
        direction = declaration.split()[0]
        width = re.search(r"\[(\d+):(\d+)\]", declaration)
        if width:
            high, low = int(width.group(1)), int(width.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                found[f"{name}[{bit}]"] = direction
        else:
            found[name] = direction
    return found


def clock_to_output(liberty, pin, clock=None):
    text = Path(liberty).read_text()
    if f'pin("{pin}")' not in text:
        return None, None
    block = text[text.index(f'pin("{pin}")'):]
    block = block[:block.index("\n    pin(")] if "\n    pin(" in block else block
    for arc in block.split("timing()")[1:]:
        related = re.search(r'related_pin : "(\w+)"', arc)
        if related and clock in (None, related.group(1)) and "timing_type : rising_edge" in arc:
            return related.group(1), float(re.search(r'cell_rise\(\w+\) \{\s*values\("([\d.]+)', arc).group(1))
    return None, None


def check_liberty(folder, name, plain_path, corners, modes, pins):
    ports = top_ports(plain_path)
    for mode in modes:
        stem = f"{name}_{mode}" if mode != "func" else name
        for corner in corners:
            lines = session_lines(folder, f"liberty_{mode}_{corner}")
            failed = [line for line in lines if line.startswith("FAIL")]
            found = {}
            for line in lines:
                if line.startswith("pin "):
                    _, pin_name, direction = line.split()
                    found[pin_name] = direction
            bits = {key: value for key, value in found.items() if key in ports}
            wrong = sorted(key for key in bits if bits[key] != ports[key])
            missing = sorted(set(ports) - set(found))
            result(not failed and bits and not wrong and not missing, f"liberty {mode} {corner} pins",
                   f"cell {Path(name).name}, {len(bits)} of {len(ports)} netlist ports with the netlist's direction; "
                   f"missing {missing[:5]}, other direction {wrong[:5]}" + "".join(f"; {line}" for line in failed))
        clock, slow = clock_to_output(f"{stem}_slow.lib", pins[mode])
        _, fast = clock_to_output(f"{stem}_fast.lib", pins[mode], clock)
        fine = bool(slow and fast) and fast < 0.9 * slow
        result(fine, f"liberty {mode} clock to out", f"{clock} to {pins[mode]}, first table entry: slow {slow} ns, fast {fast} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    config = tomllib.loads(Path(options.config).read_text())
    name = options.name
    top = Path(name).name
    modes = ["func", "shift", "capture"]
    corners = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

    check_gds(f"{name}.gds", config, top, die_of(options.def_path))
    results.extend(session_lines(options.folder, "lef"))
    check_netlists(f"{name}.v", f"{name}_power.v", options.lef)
    check_equivalence(Path(options.folder, "equivalence.status"), Path(options.folder, "equivalence.log"))
    check_sdc_sources(config, modes)
    check_timing(options.folder, corners, modes, reference_figures(options.report, options.def_path), options.tolerance)
    check_liberty(options.folder, name, f"{name}.v", corners, modes,
                  {"func": "res_valid", "shift": "res_data[0]", "capture": "res_data[0]"})

    failed = sum(line.startswith("FAIL") for line in results)
    passed = sum(line.startswith("PASS") for line in results)
    summary = [f"Read-back of the views in {Path(name).parent}, layout {options.def_path}",
               f"sign-off figures from {reference_figures(options.report, options.def_path)[0]}", ""]
    summary += results
    summary += ["", f"{'VIEWS FAIL' if failed else 'VIEWS PASS'}: {passed} passed, {failed} failed"]
    Path(options.out).write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
