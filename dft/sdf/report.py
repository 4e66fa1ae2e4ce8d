#!/usr/bin/env python3
# Report of the delay-annotated pattern simulation; exits 1 unless every corner passes

import argparse
import json
import os
import re
import sys

PROBE_TOLERANCE_PS = 1.0


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def netlist_instances(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:sg13g2_|RM_)\w+\s+(\\\S+|\S+)\s*\(", line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


def stil_cells(path):
    text = read(path) or ""
    cells = []
    for block in re.findall(r"ScanCells\s+([^;]*);", text):
        cells += re.findall(r'"([^"]+)"', block)
    return cells


def corner(arguments, name, sdf_dir, run_dir, liberty, spef, mtm, lines):
    """Appends the corner's section to lines and returns its list of failures."""
    failures = []
    lines.append(f"Corner {name}")
    lines.append("")
    lines.append(f"  Liberty: {liberty}")
    lines.append(f"  SPEF: {spef}")
    lines.append(f"  SDF: {sdf_dir}/{os.path.basename(arguments.netlist).replace('.v', '.sdf')}, "
                 f"{mtm} of each triple")

    # SDF and parasitics
    log = read(os.path.join(sdf_dir, "write_sdf.log"))
    if log is None or "SDF written" not in log:
        failures.append("SDF was not written")
    else:
        warnings = len(re.findall(r"^Warning", log, re.M))
        lines.append(f"  SPEF read with {warnings} warnings")
        if warnings:
            failures.append(f"{warnings} warnings while reading the SPEF and Liberty (netlist and SPEF of different layouts?)")
    parasitics = read(os.path.join(sdf_dir, "parasitics.txt")) or ""
    match = re.search(r"Found (\d+) unannotated drivers", parasitics)
    if not match:
        failures.append("no parasitic annotation report")
    else:
        lines.append(f"  drivers without parasitics: {match.group(1)} (ports, open SRAM outputs and wireless nets)")
    seconds = read(os.path.join(sdf_dir, "write_sdf.seconds"))
    if seconds:
        lines.append(f"  SDF written in {seconds.strip()} s")

    counts = json.loads(read(os.path.join(run_dir, "sdf_counts.json")) or "{}")
    if not counts:
        failures.append("no SDF counts")
        return failures
    entries = counts["entries"]
    removed = sum(counts["removed"].values())
    rewritten = sum(counts["rewritten"].values())
    lines.append(f"  SDF entries: {counts['cells']:,} cells, " +
                 ", ".join(f"{count:,} {kind}" for kind, count in sorted(entries.items())))
    lines.append(f"  SRAM checks: {rewritten:,} taken without the data event's condition, which the kit's "
                 f"models do not have, and {removed:,} left out (byte-mask checks, which the models make on a "
                 "write alone, and checks without a data edge)")

    # A clear arc of zero means the timer left it out of its delay calculation
    clears = counts.get("clear_arcs", 0)
    zero = counts.get("zero_clear_arcs", 0)
    lines.append(f"  register clear arcs (RESET_B to Q): {clears:,}, {zero:,} of them without delay")
    if not clears or zero:
        failures.append(f"{zero} of {clears} register clear arcs without delay in the SDF")

    # Annotation by the simulator
    simulation = read(os.path.join(run_dir, "sim.log"))
    status = read(os.path.join(run_dir, "sim.status"))
    annotation = read(os.path.join(run_dir, "annotation.log")) or ""
    if simulation is None or status is None:
        failures.append("simulation did not run")
        return failures
    applied = arguments.applied in annotation or arguments.applied in simulation
    not_applied = sum(int(count) for count in re.findall(r"(\d+) " + re.escape(arguments.not_applied), simulation))
    other = [line for line in simulation.splitlines() if re.search(r"\b(error|fatal)\b", line, re.I)
             and "STIL BENCH" not in line]
    lines.append(f"  simulator: {arguments.simulator}, SDF {'applied' if applied else 'NOT applied'}, "
                 f"{not_applied} entries not applied")
    if not applied:
        failures.append("the simulator did not report the SDF as annotated")
    if not_applied:
        failures.append(f"{not_applied} SDF entries not applied")
    for line in other[:10]:
        lines.append(f"  simulator: {line.strip()}")
    if other:
        failures.append(f"{len(other)} error messages from the simulator")
    if status.strip() != "0":
        failures.append(f"simulator exit status {status.strip()}")

    # Probes
    probes = json.loads(read(os.path.join(run_dir, "probes.json")) or "[]")
    seen = {int(index): (int(flag), int(delay)) for index, flag, delay in
            re.findall(r"^PROBE (\d+) seen (\d+) delay (-?\d+) ps", simulation, re.M)}
    bench = json.loads(read(os.path.join(run_dir, "bench.json")) or "{}")
    resets = "reset" in bench.get("kinds", [])
    for clear in (False, True):
        chosen = [(index, probe) for index, probe in enumerate(probes) if ("when_output" in probe) == clear]
        timed = 0
        worst = 0.0
        bad = []
        for index, probe in chosen:
            flag, delay = seen.get(index, (0, 0))
            if not flag:
                if not clear:
                    bad.append(f"{probe['instance']} never switched")
                continue
            timed += 1
            difference = abs(delay - probe["sdf_ps"])
            worst = max(worst, difference)
            if difference > PROBE_TOLERANCE_PS:
                bad.append(f"{probe['instance']} {probe['input_edge']} {probe['input']} to {probe['output']} "
                           f"{delay} ps against {probe['sdf_ps']} ps in the SDF")
        if not clear:
            verdict = "pass" if chosen and not bad else "FAIL"
            lines.append(f"  probes: {timed} of {len(chosen)} clock tree buffers timed, worst difference from the SDF "
                         f"{worst:.1f} ps, {verdict}")
            if not chosen or bad:
                failures.append("annotated delays not seen on the probed cells")
        else:
            # Only the registers that held 1 at the clear can be timed
            needed = resets and not timed
            verdict = "FAIL" if bad or needed else "pass" if timed else "not exercised"
            lines.append(f"  clear probes: {timed} of {len(chosen)} scan registers held 1 at a clear and were timed, "
                         f"worst difference from the SDF {worst:.1f} ps, {verdict}")
            if bad:
                failures.append("annotated clear delays not seen on the probed registers")
            if needed:
                failures.append("a reset pattern ran but no probed register was cleared from 1")
        for item in bad[:8]:
            lines.append(f"    {item}")

    # Timing checks
    match = re.search(re.escape(arguments.checks) + r" \(([^)]*)\): (\d+) violation", simulation)
    if not match:
        failures.append("no timing check summary")
    else:
        # A left-out SRAM check keeps the model's own limit of 1 ns
        violations = int(match.group(2))
        report = (read(os.path.join(run_dir, "timing_checks.txt")) or "").splitlines()
        rows = [line.split("\t") for line in report[1:] if line.strip()]
        if len(rows) != violations:
            failures.append(f"{violations} timing check violations counted, {len(rows)} listed")
        placeholder = [row for row in rows if row[2].startswith("RM_IHPSG13_") and row[6] == "1000"]
        real = [row for row in rows if row not in placeholder]
        lines.append(f"  timing check violations: {len(real)}, and {len(placeholder)} at SRAM checks with the "
                     f"model's own 1 ns limit ({match.group(1)})")
        if real:
            failures.append(f"{len(real)} timing check violations")
            for row in real[:10]:
                lines.append("    " + " ".join(row))

    # Compares by pattern
    names = bench.get("patterns", [])
    rows = {int(index): (int(compares), int(mismatches)) for index, compares, mismatches in
            re.findall(r"^PATTERN (\d+) compares (\d+) mismatches (\d+)", simulation, re.M)}
    end = re.search(r"^STIL BENCH END compares (\d+) mismatches (\d+)", simulation, re.M)
    lines.append("")
    if bench.get("drawn"):
        lines.append(f"  drawn with seed {bench.get('draw_seed')}: patterns " + ", ".join(str(n) for n in bench["drawn"]))
    kinds = bench.get("kinds", [""] * len(names))
    lines.append(f"  {'pattern':<14}{'kind':<18}{'compares':>10}{'expected':>10}{'mismatches':>12}")
    for index, pattern in enumerate(names):
        compares, mismatches = rows.get(index, (0, 0))
        planned = bench["compares"][index]
        lines.append(f"  {pattern:<14}{kinds[index]:<18}{compares:>10}{planned:>10}{mismatches:>12}")
        if not planned:
            failures.append(f"{pattern}: nothing compared")
        if index not in rows:
            failures.append(f"no result for {pattern}")
        elif compares != planned:
            failures.append(f"{pattern}: {compares} compares run of {planned}")
        if mismatches:
            failures.append(f"{pattern}: {mismatches} mismatches")
    if not end:
        failures.append("the bench did not finish")
    lines.append("")

    # Mismatches with their place in the patterns
    vectors = {}
    table = read(os.path.join(run_dir, "vectors.tsv")) or ""
    for row in table.splitlines()[1:]:
        fields = row.split("\t")
        vectors[fields[0]] = fields
    for vector, pin, expected, value, moment in re.findall(
            r"^MISMATCH vector (\d+) pin (\S+) expected (\S) seen (\S) at (\d+) ps", simulation, re.M)[:50]:
        fields = vectors.get(vector, [vector, "?", "-1", "?", "?", "?"])
        pattern = names[int(fields[2])] if 0 <= int(fields[2]) < len(names) else "?"
        lines.append(f"  MISMATCH vector {vector} pin {pin} expected {expected} seen {value} at {int(moment) / 1000:.3f} ns "
                     f"({pattern}, {fields[3]} vector {fields[4]})")

    seconds = read(os.path.join(run_dir, "sim.seconds"))
    lines.append(f"  simulation run time: {seconds.strip() if seconds else '?'} s, "
                 f"{bench.get('vectors', 0):,} vectors, {bench.get('time_ps', 0) / 1e6:.3f} us of test time")
    lines.append(f"  unload compares of patterns not simulated, left out: {bench.get('dropped', 0):,}")
    lines.append("")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--applied", required=True, help="the simulator's message for an applied SDF")
    parser.add_argument("--not-applied", required=True, help="the simulator's message for entries it could not apply")
    parser.add_argument("--checks", required=True, help="the simulator's summary of timing checks")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--board", required=True)
    parser.add_argument("--models", required=True, help="cell models of the simulation")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--corner", nargs=6, action="append", required=True,
                        metavar=("NAME", "SDF_DIR", "RUN_DIR", "LIBERTY", "SPEF", "MTM"))
    arguments = parser.parse_args()

    lines = ["Delay-annotated simulation of the scan patterns", ""]
    lines.append(f"STIL: {arguments.stil}")
    lines.append(f"Netlist: {arguments.netlist}")
    lines.append(f"Board load and drivers: {arguments.board}")
    lines.append(f"Cell models: {arguments.models} (fill and decap cells are the kit's empty models)")
    failures = []

    # The patterns must belong to this netlist
    cells = stil_cells(arguments.stil)
    instances = netlist_instances(arguments.netlist)
    missing = [cell for cell in cells if cell not in instances]
    lines.append(f"Scan cells named in the STIL: {len(cells):,}, {len(missing)} of them not in the netlist")
    if not cells:
        failures.append("the STIL names no scan cells")
    if missing:
        failures.append(f"{len(missing)} scan cells of the STIL are not in the netlist, first {missing[0]}")
    lines.append("")

    for name, sdf_dir, run_dir, liberty, spef, mtm in arguments.corner:
        failures += [f"{name}: {item}" for item in corner(arguments, name, sdf_dir, run_dir, liberty, spef, mtm, lines)]

    for item in failures:
        lines.append(f"FAILED {item}")
    lines.append(f"Result: {'PASS' if not failures else 'FAIL'}")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
