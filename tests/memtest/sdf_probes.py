#!/usr/bin/env python3
"""Delay probes of the memory test bench: clock tree buffers and each SRAM's read clock to output."""

import argparse
import json
import re
import sys


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def triple(text, choice):
    values = text.split(":")
    if len(values) != 3:
        values = [text] * 3
    value = values[{"min": 0, "typ": 1, "max": 2}[choice]]
    return float(value) if value else None


def sram_arcs(path, choice):
    """Read clock to A_DOUT[0] of every SRAM in the SDF, rise and fall in ps."""
    with open(path) as handle:
        text = handle.read()
    arcs = []
    for block in re.split(r"\(CELL\s", text)[1:]:
        celltype = re.search(r'\(CELLTYPE\s+"([^"]+)"\)', block)
        if not celltype or not celltype.group(1).startswith("RM_IHPSG13_"):
            continue
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block).group(1).strip().replace("\\", "")
        match = re.search(r"\(IOPATH (?:\(posedge )?A_CLK\)? A_DOUT\[0\] \(([^)]*)\) \(([^)]*)\)\)", block)
        if not match:
            sys.exit(f"sdf_probes: {path}: {instance} has no A_CLK to A_DOUT[0] path")
        rise, fall = triple(match.group(1), choice), triple(match.group(2), choice)
        if rise is None or fall is None:
            sys.exit(f"sdf_probes: {path}: {instance} has an empty {choice} delay on A_CLK to A_DOUT[0]")
        arcs.append({"instance": instance, "cell": celltype.group(1),
                     "rise_ps": round(rise * 1000.0, 1), "fall_ps": round(fall * 1000.0, 1)})
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", help="the simulation's SDF")
    parser.add_argument("buffers", help="clock tree buffer probes from sdf_prepare.py")
    parser.add_argument("include", help="bench code to write")
    parser.add_argument("expected", help="JSON of the probes and their SDF delays")
    parser.add_argument("--mtm", choices=["min", "typ", "max"], required=True)
    arguments = parser.parse_args()

    with open(arguments.buffers) as handle:
        buffers = [probe for probe in json.load(handle) if "when_output" not in probe]
    srams = sram_arcs(arguments.sdf, arguments.mtm)
    if len(srams) != 6:
        sys.exit(f"sdf_probes: {arguments.sdf}: {len(srams)} SRAMs, 6 wanted")

    lines = []
    probes = []

    # Clock tree buffers, first edge of the kind chosen
    for probe in buffers:
        at = len(probes)
        cell = "dut." + escape(probe["instance"])
        lines += [
            f"realtime probe_in_{at} = 0;",
            f"realtime probe_delay_{at} = 0;",
            f"int probe_seen_{at} = 0;",
            f"always @({probe['input_edge']} {cell}.{probe['input']}) probe_in_{at} = $realtime;",
            f"always @({probe['output_edge']} {cell}.{probe['output']})",
            f"  if (probe_in_{at} > 0 && probe_seen_{at} == 0) begin",
            f"    probe_delay_{at} = $realtime - probe_in_{at};",
            f"    probe_seen_{at} = 1;",
            "  end",
        ]
        probes.append({"kind": "clock tree buffer", "instance": probe["instance"],
                       "arc": f"{probe['input_edge']} {probe['input']} to {probe['output']}", "sdf_ps": probe["sdf_ps"]})

    # SRAM read clock to output, first rise and first fall of bit 0
    for sram in srams:
        cell = "dut." + escape(sram["instance"])
        # Only a change between known values is timed, since the model's
        # output starts unknown
        for edge, key, before in (("posedge", "rise_ps", 0), ("negedge", "fall_ps", 1)):
            at = len(probes)
            lines += [
                f"realtime probe_in_{at} = 0;",
                f"realtime probe_delay_{at} = 0;",
                f"int probe_seen_{at} = 0;",
                f"logic probe_last_{at} = 1'bx;",
                f"always @(posedge {cell}.A_CLK) probe_in_{at} = $realtime;",
                f"always @({cell}.A_DOUT[0]) begin",
                f"  if (probe_last_{at} === 1'b{before} && {cell}.A_DOUT[0] === 1'b{1 - before}",
                f"      && probe_in_{at} > 0 && probe_seen_{at} == 0) begin",
                f"    probe_delay_{at} = $realtime - probe_in_{at};",
                f"    probe_seen_{at} = 1;",
                "  end",
                f"  probe_last_{at} = {cell}.A_DOUT[0];",
                "end",
            ]
            probes.append({"kind": "SRAM read", "instance": sram["instance"],
                           "arc": f"A_CLK to {edge} A_DOUT[0]", "sdf_ps": sram[key]})

    lines.append("task automatic report_probes();")
    for at in range(len(probes)):
        lines.append(f"  $display(\"PROBE {at} seen %0d delay %0.1f ps\", probe_seen_{at}, probe_delay_{at} * 1000.0);")
    lines.append("endtask")

    with open(arguments.include, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.expected, "w") as handle:
        json.dump(probes, handle, indent=1)


if __name__ == "__main__":
    main()
