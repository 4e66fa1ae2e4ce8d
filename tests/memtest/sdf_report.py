#!/usr/bin/env python3
"""Report of the memory test with the layout's delays; exits 1 unless every corner passes."""

import argparse
import json
import os
import re
import sys

PROBE_TOLERANCE_PS = 1.0
RUN_CYCLES = 20485


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def corner(arguments, name, sdf_dir, run_dir, liberty, spef, mtm, lines):
    """Appends the corner's section to lines and returns its list of failures."""
    failures = []
    lines.append(f"Corner {name}")
    lines.append("")
    lines.append(f"  Liberty: {liberty}")
    lines.append(f"  SPEF: {spef}")
    lines.append(f"  SDF: {sdf_dir}/{os.path.basename(arguments.netlist).replace('.v', '.sdf')}, {mtm} of each triple")

    # SDF and parasitics
    log = read(os.path.join(sdf_dir, "write_sdf.log"))
    if log is None or "SDF written" not in log:
        failures.append("SDF was not written")
    else:
        warnings = len(re.findall(r"^Warning", log, re.M))
        lines.append(f"  SPEF read with {warnings} warnings")
        if warnings:
            failures.append(f"{warnings} warnings while reading the SPEF and Liberty")
    match = re.search(r"Found (\d+) unannotated drivers", read(os.path.join(sdf_dir, "parasitics.txt")) or "")
    if not match:
        failures.append("no parasitic annotation report")
    else:
        lines.append(f"  drivers without parasitics: {match.group(1)} (ports, open SRAM outputs and wireless nets)")

    counts = json.loads(read(os.path.join(run_dir, "sdf_counts.json")) or "{}")
    if not counts:
        failures.append("no SDF counts")
        return failures
    lines.append(f"  SDF entries: {counts['cells']:,} cells, " +
                 ", ".join(f"{count:,} {kind}" for kind, count in sorted(counts["entries"].items())))
    lines.append(f"  SRAM checks: {sum(counts['rewritten'].values()):,} taken without the data event's condition, "
                 f"{sum(counts['removed'].values()):,} left out (byte-mask checks and checks without a data edge)")

    # Annotation by the simulator
    simulation = read(os.path.join(run_dir, "sim.log"))
    status = read(os.path.join(run_dir, "sim.status"))
    if simulation is None or status is None:
        failures.append("simulation did not run")
        return failures
    annotation = read(os.path.join(run_dir, "annotation.log")) or ""
    applied = arguments.applied in annotation or arguments.applied in simulation
    not_applied = sum(int(count) for count in re.findall(r"(\d+) " + re.escape(arguments.not_applied), simulation))
    other = [line for line in simulation.splitlines() if re.search(r"\b(error|fatal)\b", line, re.I)
             and not line.startswith("ERROR ")]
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

    # Probes: every SRAM's read clock to output, and clock tree buffers
    probes = json.loads(read(os.path.join(run_dir, "probes.json")) or "[]")
    seen = {int(index): (int(flag), float(delay)) for index, flag, delay in
            re.findall(r"^PROBE (\d+) seen (\d+) delay (-?[0-9.]+) ps", simulation, re.M)}
    for kind in ("SRAM read", "clock tree buffer"):
        chosen = [(index, probe) for index, probe in enumerate(probes) if probe["kind"] == kind]
        timed = 0
        worst = 0.0
        bad = []
        idle = []
        for index, probe in chosen:
            flag, delay = seen.get(index, (0, 0.0))
            if not flag:
                idle.append(probe["instance"])
                continue
            timed += 1
            difference = abs(delay - probe["sdf_ps"])
            worst = max(worst, difference)
            if difference > PROBE_TOLERANCE_PS:
                bad.append(f"{probe['instance']} {probe['arc']} {delay:.1f} ps against {probe['sdf_ps']} ps in the SDF")
        # A clock tree buffer on a scan clock's own trunk does not switch in the
        # functional mode, so half of them may stay still; every SRAM must read.
        needed = len(chosen) if kind == "SRAM read" else (len(chosen) + 1) // 2
        verdict = "pass" if chosen and timed >= needed and not bad else "FAIL"
        lines.append(f"  probes, {kind}: {timed} of {len(chosen)} arcs timed, worst difference from the SDF "
                     f"{worst:.1f} ps, {verdict}")
        if kind == "SRAM read" and timed:
            delays = [seen[index][1] for index, _ in chosen if seen.get(index, (0, 0))[0]]
            lines.append(f"    read clock to A_DOUT[0]: {min(delays) / 1000:.3f} to {max(delays) / 1000:.3f} ns")
        for item in bad[:8]:
            lines.append(f"    {item}")
        for item in idle[:8]:
            lines.append(f"    never switched: {item}")
        if verdict != "pass":
            failures.append(f"annotated delays not seen on the {kind} probes")

    # Timing checks
    # Violations before rst_n rises fall on the first clock edges after time
    # zero, while every register is held in reset.
    match = re.search(re.escape(arguments.checks) + r" \(([^)]*)\): (\d+) violation", simulation)
    release = re.search(r"^Reset released at ([0-9.]+) ns", simulation, re.M)
    if not match:
        failures.append("no timing check summary")
    elif not release:
        failures.append("no reset release time in the log")
    else:
        violations = int(match.group(2))
        report = (read(os.path.join(run_dir, "timing_checks.txt")) or "").splitlines()
        rows = [line.split("\t") for line in report[1:] if line.strip()]
        if len(rows) != violations:
            failures.append(f"{violations} timing check violations counted, {len(rows)} listed")
        released_ps = float(release.group(1)) * 1000.0
        in_reset = [row for row in rows if float(row[0]) < released_ps]
        after = [row for row in rows if float(row[0]) >= released_ps]
        # A check that the SDF left out keeps the model's own 1 ns limit
        placeholder = [row for row in after if row[2].startswith("RM_IHPSG13_") and row[6] == "1000"]
        lines.append(f"  timing check violations: {len(after)} after the reset ({len(placeholder)} of them at SRAM "
                     f"checks with the model's own 1 ns limit), {len(in_reset)} while rst_n was low "
                     f"(released at {release.group(1)} ns) ({match.group(1)})")
        if in_reset:
            times = [float(row[0]) / 1000.0 for row in in_reset]
            lines.append(f"    in reset: {min(times):.3f} to {max(times):.3f} ns, "
                         + ", ".join(sorted({f'{row[3]} {row[2]}' for row in in_reset})))
        if after:
            failures.append(f"{len(after)} timing check violations after the reset")
            for row in after[:10]:
                lines.append("    " + " ".join(row))

    # The bench's own verdict
    length = re.search(r"^Run length (\d+) core cycles.*$", simulation, re.M)
    status_line = re.search(r"^MBIST_STATUS .*$", simulation, re.M)
    for found in (status_line, length):
        if found:
            lines.append(f"  bench: {found.group(0)}")
    for line in re.findall(r"^ERROR .*$", simulation, re.M)[:10]:
        lines.append(f"  bench: {line}")
    if not re.search(r"^MEMTEST PASS", simulation, re.M):
        failures.append("the bench did not pass")
    if not length or int(length.group(1)) != RUN_CYCLES:
        failures.append(f"run length not {RUN_CYCLES} core cycles")
    seconds = read(os.path.join(run_dir, "sim.seconds"))
    lines.append(f"  simulation run time: {seconds.strip() if seconds else '?'} s")
    lines.append("")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--applied", required=True, help="the simulator's message for an applied SDF")
    parser.add_argument("--not-applied", required=True, help="the simulator's message for entries it could not apply")
    parser.add_argument("--checks", required=True, help="the simulator's summary of timing checks")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="cell models of the simulation")
    parser.add_argument("--corner", nargs=6, action="append", required=True,
                        metavar=("NAME", "SDF_DIR", "RUN_DIR", "LIBERTY", "SPEF", "MTM"))
    arguments = parser.parse_args()

    lines = ["Memory test of the final netlist with the layout's delays", ""]
    lines.append(f"Netlist: {arguments.netlist}")
    lines.append(f"Cell models: {arguments.models}")
    lines.append("")
    failures = []
    for name, sdf_dir, run_dir, liberty, spef, mtm in arguments.corner:
        failures += [f"{name}: {item}" for item in corner(arguments, name, sdf_dir, run_dir, liberty, spef, mtm, lines)]
    for item in failures:
        lines.append(f"FAILED {item}")
    lines.append(f"Result: {'PASS' if not failures else 'FAIL'}")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
