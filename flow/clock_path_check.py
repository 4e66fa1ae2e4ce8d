"""Clock check against the stage-by-stage clock path report, register by register."""

import argparse
import re
import sys

FULL_DOMAINS = {("func", "spi")}
SAMPLE = 12

EDGE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)\s*$")


def read_list(path):
    """Lines of cts_check.tcl's register list: mode, clock, domain, register, edge, insertion."""
    rows = []
    with open(path) as listing:
        for number, line in enumerate(listing.read().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: line not understood: {line!r}")
            mode, clock, domain, register, edge, insertion = fields
            rows.append((mode, clock, domain, register, edge, float(insertion)))
    if not rows:
        raise ValueError(f"{path}: no register listed")
    return rows


# A reset synchroniser's first stage has its D tied high and its clear from
# the pad, so no check times it and the path report has no capture clock.
UNTIMED = re.compile(r"reset_sync\.stage1\b")


def choose(rows):
    """Every register of the fully compared domains, and an even spread of the others by insertion."""
    by_domain = {}
    for row in rows:
        if UNTIMED.search(row[3]):
            continue
        by_domain.setdefault((row[0], row[2]), []).append(row)
    chosen = []
    for key, members in sorted(by_domain.items()):
        members.sort(key=lambda row: (row[5], row[3]))
        if key in FULL_DOMAINS or len(members) <= SAMPLE:
            chosen.extend(members)
        else:
            last = len(members) - 1
            picks = sorted({round(index * last / (SAMPLE - 1)) for index in range(SAMPLE)})
            chosen.extend(members[index] for index in picks)
    return chosen


def read_paths(path):
    """Capture clock arrivals of each register in clock_path.tcl's report, one per reported check."""
    arrivals = {}
    register = None
    section = None
    edge_time = None
    with open(path) as report:
        for line in report.read().splitlines():
            if line.startswith("Register "):
                register = line.split(" ", 1)[1].strip()
                arrivals[register] = []
                section = None
            elif register is None:
                continue
            elif line.startswith("Startpoint:"):
                section = "launch"
                edge_time = None
            elif section == "launch" and line.strip().endswith("data arrival time"):
                section = "capture"
            elif section == "capture":
                match = EDGE.match(line)
                if match and edge_time is None:
                    edge_time = float(match.group(2))
                elif re.search(r"\s(-?\d+\.\d+)\s+[\^v] " + re.escape(register) + r"/CLK \(", line):
                    if edge_time is None:
                        raise ValueError(f"{path}: {register}: clock pin before the capture edge")
                    time = float(re.search(r"\s(-?\d+\.\d+)\s+[\^v] " + re.escape(register) + r"/CLK \(", line).group(1))
                    arrivals[register].append(time - edge_time)
                    section = None
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sample = commands.add_parser("sample", help="write the registers to trace, one file a mode")
    sample.add_argument("--lists", nargs="+", required=True)
    sample.add_argument("--out-dir", required=True)
    compare = commands.add_parser("compare", help="compare the two figures of every chosen register")
    compare.add_argument("--lists", nargs="+", required=True)
    compare.add_argument("--paths", nargs="+", required=True, help="clock_path.tcl reports, as MODE=FILE")
    compare.add_argument("--tolerance", type=float, required=True, help="ns")
    compare.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    for path in arguments.lists:
        rows.extend(read_list(path))
    chosen = choose(rows)

    if arguments.command == "sample":
        by_mode = {}
        for row in chosen:
            by_mode.setdefault(row[0], []).append(row[3])
        for mode, registers in by_mode.items():
            with open(f"{arguments.out_dir}/clock_path_{mode}.txt", "w") as out:
                out.write("\n".join(registers) + "\n")
            print(f"{mode}: {len(registers)} registers to trace")
        return 0

    reports = {}
    for item in arguments.paths:
        mode, _, path = item.partition("=")
        reports[mode] = read_paths(path)

    failures = []
    lines = [f"{'mode':<6} {'domain':<8} {'edge':<4} {'register':<70} {'check ns':>9} {'path ns':>9} {'diff ns':>8}"]
    worst = 0.0
    counts = {}
    for mode, clock, domain, register, edge, insertion in chosen:
        counts[(mode, domain)] = counts.get((mode, domain), 0) + 1
        found = reports.get(mode, {}).get(register)
        if not found:
            failures.append(f"{mode} {register}: no capture clock in the clock path report")
            continue
        for arrival in found:
            difference = arrival - insertion
            worst = max(worst, abs(difference))
            if abs(difference) > arguments.tolerance:
                failures.append(f"{mode} {register}: clock check {insertion:.4f} ns, "
                                f"clock path {arrival:.4f} ns, {difference:+.4f} ns")
        lines.append(f"{mode:<6} {domain:<8} {edge:<4} {register:<70} {insertion:9.4f} {found[0]:9.4f} "
                     f"{found[0] - insertion:8.4f}")
    lines.append("")
    lines.append("registers compared: " + ", ".join(f"{mode} {domain} {count}" for (mode, domain), count in sorted(counts.items())))
    lines.append(f"largest difference {worst:.4f} ns, tolerance {arguments.tolerance:.4f} ns")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    if not failures:
        lines.append("PASS: the clock check and the clock path report agree on every register compared")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[-(len(failures) + 3):]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
