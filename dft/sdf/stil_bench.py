#!/usr/bin/env python3
# Timed Verilog testbench of chosen patterns of a STIL file

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stil import Stil, StilError, data, find  # noqa: E402

DRIVES = {"D": 0, "U": 1, "N": 2, "Z": 3}
COMPARES = {"L": 4, "H": 5, "T": 6, "V": 7}


class Unit:
    """One load_unload of the Pattern block with the procedure calls that follow it."""

    def __init__(self, index, load):
        self.index = index
        self.load = load
        self.label = load.label or f"load {index}"
        self.tail = []
        self.kind = None
        self.group = None


class Run:
    """Turns the selected patterns into timed drive and compare events.

    A pattern's response is unloaded by the next load_unload. A selected
    pattern whose predecessor was not simulated is loaded with its unload
    compares dropped, and a selected pattern whose successor is not selected
    is followed by that successor's load_unload alone. Before such a load the
    procedures of the pattern in front of it are walked without vectors, so
    that every held input has its value from the file.
    """

    def __init__(self, stil, selection, draw=0, seed=1):
        self.stil = stil
        self.inputs = [name for name, kind in stil.signals.items() if kind in ("In", "InOut")]
        self.outputs = [name for name, kind in stil.signals.items() if kind in ("Out", "InOut")]
        self.index = {name: at for at, name in enumerate(stil.signals)}
        self.table = None
        self.state = {}
        self.driven = {}
        self.time = 0
        self.events = []
        self.vectors = []
        self.compares = {}
        self.dropped = 0
        self.context = []
        self.vector_in_call = 0
        self.shift_count = 0
        self.silent = False
        self.observing = None
        self.prologue, self.units = self.split()
        self.selected = self.resolve(selection)
        self.drawn = self.draw(draw, seed)
        self.selected = sorted(set(self.selected) | set(self.drawn))
        self.rows = {unit: row for row, unit in enumerate(self.selected)}
        self.names = [self.units[unit].label for unit in self.selected]
        self.kinds = [self.units[unit].kind for unit in self.selected]

    # Patterns of the file
    def split(self):
        prologue = []
        units = []
        for statements in self.stil.patterns.values():
            for node in statements:
                if node.words[:2] == ["Call", "load_unload"]:
                    units.append(Unit(len(units), node))
                elif units:
                    units[-1].tail.append(node)
                else:
                    prologue.append(node)
        if len(units) < 2:
            raise StilError(f"{len(units)} load_unload calls, at least the chain test's and its unload needed")
        for unit in units:
            number = re.fullmatch(r"pattern (\d+)", unit.label)
            if number and int(number.group(1)) != unit.index:
                raise StilError(f"line {unit.load.line}: '{unit.label}' is load_unload {unit.index} of the file")
            annotations = [node.annotation for node in unit.tail if node.annotation]
            calls = [node.words[1] for node in unit.tail if node.words[0] == "Call"]
            if len(calls) > 1:
                raise StilError(f"line {unit.load.line}: {unit.label} calls {', '.join(calls)} before the next load")
            if not calls:
                unit.kind = "chain test" if unit.index == 0 else "unload"
                continue
            match = re.fullmatch(r"capture_(\d+)", calls[0])
            if match:
                unit.group = int(match.group(1))
                if f"capture_group {unit.group}" not in annotations:
                    raise StilError(f"line {unit.load.line}: {unit.label} calls {calls[0]} without "
                                    f"Ann {{* capture_group {unit.group} *}}")
                unit.kind = f"capture group {unit.group}"
            elif calls[0] == "reset_pulse":
                if "reset_pulse" not in annotations:
                    raise StilError(f"line {unit.load.line}: {unit.label} calls reset_pulse without its Ann")
                unit.kind = "reset"
            else:
                raise StilError(f"line {unit.load.line}: {unit.label} calls {calls[0]}, which is not read")
        if units[-1].kind != "unload":
            raise StilError("the last load_unload is followed by a procedure, so its response is never unloaded")
        return prologue, units

    def resolve(self, selection):
        """chain_test, groupN (first capture of group N), reset (first reset pattern) or a pattern number."""
        chosen = []
        last = len(self.units) - 2
        for word in selection:
            if word == "chain_test":
                found = [0]
            elif word == "reset":
                found = [unit.index for unit in self.units if unit.kind == "reset"][:1]
            elif re.fullmatch(r"group\d+", word):
                found = [unit.index for unit in self.units if unit.group == int(word[5:])][:1]
            elif re.fullmatch(r"\d+", word):
                found = [int(word)] if int(word) <= last else []
            else:
                raise StilError(f"selection '{word}' is none of chain_test, groupN, reset or a pattern number")
            if not found:
                raise StilError(f"no pattern for '{word}' among the {last} patterns after the chain test")
            chosen += found
        return sorted(set(chosen))

    def draw(self, count, seed):
        """count capture patterns of each group, drawn with the seed from those not selected."""
        generator = random.Random(seed)
        drawn = []
        groups = sorted({unit.group for unit in self.units if unit.group is not None})
        for group in groups:
            pool = [unit.index for unit in self.units if unit.group == group and unit.index not in self.selected]
            if len(pool) < count:
                raise StilError(f"group {group} has {len(pool)} capture patterns left to draw {count} from")
            drawn += sorted(generator.sample(pool, count))
        return drawn

    def run(self):
        self.block(self.prologue, {})
        previous = None
        for unit in self.selected:
            if previous != unit - 1:
                if unit > 0:
                    self.quiet(self.units[unit - 1])
                self.load(self.units[unit], None)
            else:
                self.load(self.units[unit], unit - 1)
            self.observing = unit
            self.block(self.units[unit].tail, {})
            if unit + 1 not in self.selected:
                self.load(self.units[unit + 1], unit)
            previous = unit

    def load(self, unit, observed):
        self.observing = observed
        self.block([unit.load], {})

    def quiet(self, unit):
        self.silent = True
        self.block(unit.tail, {})
        self.silent = False

    def block(self, statements, parameters):
        for node in statements:
            self.statement(node, parameters)

    def statement(self, node, parameters):
        keyword = node.words[0]
        if keyword == "W":
            if node.words[1] not in self.stil.tables:
                raise StilError(f"line {node.line}: unknown WaveformTable {node.words[1]}")
            self.table = node.words[1]
        elif keyword == "WaveformTable":
            self.table = node.words[1]
        elif keyword in ("C", "Condition", "F", "Fixed"):
            self.assign(node.children, parameters)
        elif keyword in ("V", "Vector"):
            self.assign(node.children, parameters)
            self.vector()
        elif keyword == "Shift":
            referenced = self.referenced(node.children)
            if not referenced:
                raise StilError(f"line {node.line}: Shift without parameter data")
            while self.remaining(referenced, parameters):
                self.block(node.children, parameters)
                self.shift_count += 1
        elif keyword == "Loop":
            for _ in range(int(node.words[1])):
                self.block(node.children, parameters)
        elif keyword in ("Call", "Macro"):
            self.call(node)
        elif keyword in ("Ann", "Stop", "IddqTestPoint"):
            pass
        else:
            raise StilError(f"line {node.line}: statement '{keyword}' is not read")

    def call(self, node):
        name = node.words[1]
        library = self.stil.procedures if node.words[0] == "Call" else self.stil.macros
        if name not in library:
            raise StilError(f"line {node.line}: unknown procedure {name}")
        parameters = {}
        for item in node.children or []:
            if item.value is None:
                continue
            parameters[item.words[0]] = [data(item.value), 0]
        self.context.append(name)
        self.vector_in_call = 0
        self.shift_count = 0
        self.block(library[name], parameters)
        self.context.pop()
        for key, (text, used) in parameters.items():
            if used != len(text):
                raise StilError(f"line {node.line}: {len(text) - used} characters of parameter {key} left over")

    def referenced(self, statements):
        names = []
        for node in statements:
            if node.children:
                for item in node.children:
                    if item.value is not None and re.search(r"[#%]", item.value):
                        names.append(item.words[0])
        return names

    def remaining(self, referenced, parameters):
        left = []
        for name in referenced:
            for signal in self.stil.members(name, 0):
                source = self.source(signal, name, parameters)
                if source:
                    left.append(source[1] < len(source[0]))
        if any(left) and not all(left):
            raise StilError("shift parameters of unequal length")
        return any(left)

    def source(self, signal, group, parameters):
        if signal in parameters:
            return parameters[signal]
        if group in parameters:
            return parameters[group]
        return None

    def assign(self, items, parameters):
        for item in items or []:
            if item.value is None:
                continue
            signals = self.stil.members(item.words[0], item.line)
            text = data(item.value)
            if len(text) != len(signals):
                raise StilError(f"line {item.line}: {len(text)} characters for {len(signals)} signals of {item.words[0]}")
            for signal, character in zip(signals, text):
                if character in "#%":
                    source = self.source(signal, item.words[0], parameters)
                    if source is None:
                        raise StilError(f"line {item.line}: no parameter for {signal}")
                    if source[1] >= len(source[0]):
                        raise StilError(f"line {item.line}: parameter for {signal} runs out")
                    character = source[0][source[1]]
                    source[1] += 1
                self.state[signal] = character

    def vector(self):
        if self.table is None:
            raise StilError("vector before any WaveformTable")
        if self.silent:
            return
        table = self.stil.tables[self.table]
        number = len(self.vectors)
        observed = -1 if self.observing is None else self.rows[self.observing]
        procedure = self.context[-1] if self.context else "pattern"
        self.vectors.append((number, self.time, observed, procedure, self.vector_in_call, self.table))
        self.vector_in_call += 1
        pending = []
        for signal, character in self.state.items():
            shape = table["shapes"].get((signal, character))
            if shape is None:
                raise StilError(f"WaveformTable {self.table} has no waveform '{character}' for {signal}")
            for offset, event in shape:
                moment = self.time + round(offset * 1e12)
                if signal in self.inputs and event in DRIVES:
                    pending.append((moment, 0, signal, DRIVES[event]))
                elif signal in self.outputs and event in COMPARES:
                    pending.append((moment, 1, signal, COMPARES[event]))
        # Events at one time keep the order of the waveform, so a clock's
        # '0ns' D; '0ns' U; leaves it high
        for moment, order, signal, operation in sorted(pending, key=lambda event: (event[0], event[1])):
            if order == 0:
                if self.driven.get(signal) == operation:
                    continue
                self.driven[signal] = operation
            else:
                if observed < 0:
                    self.dropped += 1
                    continue
                self.compares[observed] = self.compares.get(observed, 0) + 1
            self.events.append((moment, operation, self.index[signal], number, max(observed, 0)))
        self.time += round(table["period"] * 1e12)


def ports(signals):
    buses = {}
    for name in signals:
        match = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    return buses


def bench(stil, run, top, events_file, probes):
    lines = ["`timescale 1ps/1ps", "", "module stil_bench;", ""]
    names = list(stil.signals)
    count = len(names)
    lines.append(f"  reg [{count - 1}:0] drive;")
    lines.append(f"  wire [{count - 1}:0] seen;")
    lines.append("")

    # Ports by bus
    connections = []
    for base, bits in ports(names).items():
        if bits == [None]:
            at = names.index(base)
            if stil.signals[base] == "In":
                connections.append(f".{base}(drive[{at}])")
            else:
                connections.append(f".{base}(seen[{at}])")
            continue
        width = max(bits) + 1
        if sorted(bits) != list(range(width)):
            raise StilError(f"bus {base} has gaps")
        kind = stil.signals[f"{base}[0]"]
        vector = "drive" if kind == "In" else "seen"
        members = ", ".join(f"{vector}[{names.index(f'{base}[{bit}]')}]" for bit in reversed(range(width)))
        connections.append(f".{base}({{{members}}})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("")

    lines.append("  function [8*32:1] pin;")
    lines.append("    input integer number;")
    lines.append("    case (number)")
    for at, name in enumerate(names):
        lines.append(f"      {at}: pin = \"{name}\";")
    lines.append("      default: pin = \"?\";")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")

    patterns = len(run.names)
    lines += [
        f"  integer compares [0:{patterns - 1}];",
        f"  integer mismatches [0:{patterns - 1}];",
        "  integer file, status, operation, signal, vector, pattern, total, failed, printed, index;",
        "  reg [63:0] moment;",
        "  reg expected;",
        "",
    ]

    # Annotation probes
    # Each probe times one annotated cell arc in the running simulation, so a
    # run whose cells kept their zero delays cannot pass as annotated.
    for at, probe in enumerate(probes):
        cell = "dut." + escape(probe["instance"])
        lines += [
            f"  time probe_in_{at}, probe_delay_{at};",
            f"  integer probe_seen_{at};",
            f"  initial begin probe_in_{at} = 0; probe_seen_{at} = 0; end",
            f"  always @({probe['input_edge']} {cell}.{probe['input']}) "
            + (f"if ({cell}.{probe['output']} === 1'b{probe['when_output']}) " if "when_output" in probe else "")
            + f"probe_in_{at} = $time;",
            f"  always @({probe['output_edge']} {cell}.{probe['output']}) if (probe_in_{at} > 0 && probe_seen_{at} == 0) begin",
            f"    probe_delay_{at} = $time - probe_in_{at};",
            f"    probe_seen_{at} = 1;",
            "  end",
        ]
    lines.append("")

    lines += [
        "  initial begin",
        "`ifdef SDF_FILE",
        "    $sdf_annotate(`SDF_FILE, dut, , `SDF_LOG);",
        "`endif",
        f"    for (index = 0; index < {patterns}; index = index + 1) begin",
        "      compares[index] = 0;",
        "      mismatches[index] = 0;",
        "    end",
        "    total = 0;",
        "    failed = 0;",
        "    printed = 0;",
        f"    drive = {{{count}{{1'bz}}}};",
        f"    file = $fopen(\"{events_file}\", \"r\");",
        "    if (file == 0) begin",
        f"      $display(\"STIL BENCH ERROR cannot open {events_file}\");",
        "      $finish;",
        "    end",
        "    while (!$feof(file)) begin",
        "      status = $fscanf(file, \"%d %d %d %d %d\\n\", moment, operation, signal, vector, pattern);",
        "      if (status == 5) begin",
        "        if (moment > $time)",
        "          #(moment - $time);",
        "        case (operation)",
        "          0: drive[signal] = 1'b0;",
        "          1: drive[signal] = 1'b1;",
        "          2: drive[signal] = 1'bx;",
        "          3: drive[signal] = 1'bz;",
        "          default: begin",
        "            compares[pattern] = compares[pattern] + 1;",
        "            total = total + 1;",
        "            expected = operation == 5;",
        "            if ((operation <= 5 && seen[signal] !== expected) || (operation == 6 && seen[signal] !== 1'bz)",
        "                || (operation == 7 && (seen[signal] === 1'bx || seen[signal] === 1'bz))) begin",
        "              mismatches[pattern] = mismatches[pattern] + 1;",
        "              failed = failed + 1;",
        "              if (printed < 200)",
        "                $display(\"MISMATCH vector %0d pin %0s expected %0s seen %b at %0d ps\", vector, pin(signal),",
        "                         operation == 4 ? \"L\" : operation == 5 ? \"H\" : operation == 6 ? \"T\" : \"V\", seen[signal], $time);",
        "              printed = printed + 1;",
        "            end",
        "          end",
        "        endcase",
        "      end else if (status != -1) begin",
        "        $display(\"STIL BENCH ERROR unreadable event after %0d compares\", total);",
        "        $finish;",
        "      end",
        "    end",
        "    #1000;",
    ]
    for at, probe in enumerate(probes):
        lines.append(f"    $display(\"PROBE {at} seen %0d delay %0d ps\", probe_seen_{at}, probe_delay_{at});")
    lines += [
        f"    for (index = 0; index < {patterns}; index = index + 1)",
        "      $display(\"PATTERN %0d compares %0d mismatches %0d\", index, compares[index], mismatches[index]);",
        "    $display(\"STIL BENCH END compares %0d mismatches %0d\", total, failed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stil")
    parser.add_argument("out", help="folder for bench.v, events.txt, vectors.tsv and bench.json")
    parser.add_argument("--top", default="owyhee_rtr")
    parser.add_argument("--select", nargs="+", default=["chain_test", "group0", "group1", "group2", "group3", "reset"],
                        help="chain_test, groupN (first capture pattern of group N), reset (first reset pattern) "
                             "or pattern numbers")
    parser.add_argument("--probes", help="JSON list of cell arcs to time")
    parser.add_argument("--draw", type=int, default=0, help="capture patterns of each group drawn at random")
    parser.add_argument("--seed", type=int, default=1, help="seed of the draw")
    arguments = parser.parse_args()

    try:
        with open(arguments.stil) as handle:
            stil = Stil(handle.read())
        run = Run(stil, arguments.select, arguments.draw, arguments.seed)
        run.run()
    except StilError as error:
        sys.exit(f"stil_bench: {arguments.stil}: {error}")

    probes = []
    if arguments.probes:
        with open(arguments.probes) as handle:
            probes = json.load(handle)

    os.makedirs(arguments.out, exist_ok=True)
    events_file = os.path.abspath(os.path.join(arguments.out, "events.txt"))
    with open(events_file, "w") as handle:
        for event in run.events:
            handle.write("%d %d %d %d %d\n" % event)
    with open(os.path.join(arguments.out, "vectors.tsv"), "w") as handle:
        handle.write("vector\ttime_ps\tobserved\tprocedure\tstep\ttable\n")
        for row in run.vectors:
            handle.write("\t".join(str(field) for field in row) + "\n")
    with open(os.path.join(arguments.out, "bench.v"), "w") as handle:
        handle.write(bench(stil, run, arguments.top, events_file, probes))
    summary = {
        "stil": os.path.abspath(arguments.stil),
        "patterns": run.names,
        "kinds": run.kinds,
        "numbers": run.selected,
        "drawn": run.drawn,
        "draw_seed": arguments.seed,
        "dropped": run.dropped,
        "compares": [run.compares.get(index, 0) for index in range(len(run.names))],
        "vectors": len(run.vectors),
        "time_ps": run.time,
        "signals": list(stil.signals),
        "probes": probes,
    }
    with open(os.path.join(arguments.out, "bench.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"stil_bench: {len(run.vectors)} vectors, {len(run.events)} events, "
          f"{sum(summary['compares'])} compares over {', '.join(run.names)}, "
          f"{run.dropped} compares of patterns not simulated left out")


if __name__ == "__main__":
    main()
