#!/usr/bin/env python3
"""Netlist names that the memory test bench reaches into, written as an include file."""

import argparse
import re
import sys

# Macro number by wrapper, as MBIST_STATUS and MBIST_FAIL number them
MACROS = [
    ("RM_IHPSG13_1P_1024x64_c2_bm_bist", r"u_sched_store\.g_bank\[(\d)\]\.u_ram\.u_sram", 0),
    ("RM_IHPSG13_2P_1024x32_c2_bm_bist", r"u_range_match\.u_hist\.g_half\[(\d)\]\.u_ram\.u_sram", 4),
]

# Registers timed by the bench, by RTL name. mbist_status_t packs running,
# done and fail as its top three bits.
REGISTERS = {
    "start_q": r"u_reg_file\.mbist_start\$",
    "running_q": r"u_mem_bist\.status\[32\]\$",
    "done_q": r"u_mem_bist\.status\[31\]\$",
    "fail_q": r"u_mem_bist\.status\[30\]\$",
    "sequencer_q": r"u_mem_bist\.running\$",
}

# Behavioural array of each kit model
ARRAYS = {
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": "i_SRAM_1P_behavioral_bm_bist.memory",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist": "i_SRAM_2P_behavioral_bm_bist.mem_arr",
}


def reference(name):
    return f"dut.\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else f"dut.{name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("include")
    arguments = parser.parse_args()

    instances = []
    with open(arguments.netlist) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+)\s+\\?(\S+)\s*\(", line)
            if match:
                instances.append((match.group(1), match.group(2)))

    macros = {}
    for cell, pattern, first in MACROS:
        for kind, name in instances:
            match = re.search(pattern, name)
            if kind == cell and match:
                macros[first + int(match.group(1))] = (cell, name)
    if sorted(macros) != list(range(6)):
        sys.exit(f"bench_names: {arguments.netlist}: macros found {sorted(macros)}, 0 to 5 wanted")

    registers = {}
    for signal, pattern in REGISTERS.items():
        found = [name for kind, name in instances if kind.startswith("sg13g2_") and re.search(pattern, name)]
        if len(found) != 1:
            sys.exit(f"bench_names: {arguments.netlist}: {len(found)} registers match {pattern}")
        registers[signal] = found[0]

    lines = [f"// Names in {arguments.netlist}", ""]

    # Registers
    for signal, name in registers.items():
        lines.append(f"wire {signal} = {reference(name)}.Q;")
    lines.append("")

    # Macro enables, lowest macro first, then the histogram write ports
    pins = [(macros[m][1], "A_MEN") for m in range(6)] + [(macros[m][1], "B_MEN") for m in (4, 5)]
    enables = [f"{reference(name)}.{pin}" for name, pin in pins]
    lines.append(f"localparam int ENABLE_PINS = {len(enables)};")
    lines.append(f"wire [ENABLE_PINS-1:0] macro_enable = {{{', '.join(reversed(enables))}}};")
    lines.append("function automatic string enable_name(int index);")
    lines.append("  case (index)")
    for index, (name, pin) in enumerate(pins):
        lines.append(f"    {index}: return \"{name}/{pin}\";")
    lines.append("    default: return \"?\";")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("task automatic force_enable(int index);")
    lines.append("  case (index)")
    for index, pin in enumerate(enables):
        lines.append(f"    {index}: force {pin} = 1'b1;")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("")

    # Stuck cell
    # The cell is set again after every write edge of its macro, once the
    # model has stored the word, so it reads back stuck at every access.
    lines.append("task automatic stick_cell(int macro, int address, int bit_index, logic value, inout int changes);")
    lines.append("  case (macro)")
    for m in range(6):
        cell, name = macros[m]
        array = f"{reference(name)}.{ARRAYS[cell]}"
        lines.append(f"    {m}: if ({array}[address][bit_index] !== value) begin")
        lines.append(f"      {array}[address][bit_index] = value;")
        lines.append("      changes++;")
        lines.append("    end")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("")
    for m in range(6):
        cell, name = macros[m]
        clock = "B_CLK" if cell.startswith("RM_IHPSG13_2P") else "A_CLK"
        lines.append(f"always @(posedge {reference(name)}.{clock})")
        lines.append(f"  if (fault_macro == {m}) #1 stick_cell({m}, fault_address, fault_bit, fault_value, fault_changes);")
    lines.append("")

    # Access states at each clock edge of each port, counted in the power window
    ports = []
    for m in range(6):
        cell, name = macros[m]
        for port in ("A", "B") if cell.startswith("RM_IHPSG13_2P") else ("A",):
            ports.append((m, name, port))
    lines.append(f"localparam int ACCESS_PORTS = {len(ports)};")
    lines.append("int access_edges [ACCESS_PORTS][8];")
    lines.append("int test_edges [ACCESS_PORTS][8];")
    lines.append("int access_unknown [ACCESS_PORTS];")
    lines.append("")
    lines.append("// An edge belongs to the test when the sequencer ran in the cycle before it.")
    for index, (m, name, port) in enumerate(ports):
        state = ", ".join(f"{reference(name)}.{port}_{pin}" for pin in ("MEN", "WEN", "REN"))
        lines.append(f"always @(posedge {reference(name)}.{port}_CLK)")
        lines.append("  if (access_window) begin")
        lines.append(f"    if ($isunknown({{{state}}}))")
        lines.append(f"      access_unknown[{index}]++;")
        lines.append("    else begin")
        lines.append(f"      access_edges[{index}][{{{state}}}]++;")
        lines.append("      if (sequencer_q === 1'b1)")
        lines.append(f"        test_edges[{index}][{{{state}}}]++;")
        lines.append("    end")
        lines.append("  end")
    lines.append("")

    # Each macro reads on port A and writes on port A (single port) or B, and
    # every test edge carries exactly one access
    lines.append("task automatic check_accesses(int reads_expected, int writes_expected);")
    lines.append("  int reads [6];")
    lines.append("  int writes [6];")
    lines.append("  int edges [6];")
    for index, (m, name, port) in enumerate(ports):
        lines.append(f"  if (access_unknown[{index}] != 0)")
        lines.append(f"    fail($sformatf(\"{name}/{port}_CLK: %0d edges with an unknown enable\", access_unknown[{index}]));")
        lines.append(f"  reads[{m}] += test_edges[{index}][3'b101];")
        lines.append(f"  writes[{m}] += test_edges[{index}][3'b110];")
        if port == "A":
            lines.append(f"  for (int state = 0; state < 8; state++) edges[{m}] += test_edges[{index}][state];")
    lines.append("  for (int m = 0; m < 6; m++) begin")
    lines.append("    $display(\"Test accesses of macro %0d: %0d reads, %0d writes in %0d edges\", m, reads[m], writes[m], edges[m]);")
    lines.append("    if (reads[m] != reads_expected || writes[m] != writes_expected || reads[m] + writes[m] != edges[m])")
    lines.append("      fail($sformatf(\"macro %0d: %0d reads and %0d writes in %0d edges, expected %0d and %0d, one an edge\",")
    lines.append("                     m, reads[m], writes[m], edges[m], reads_expected, writes_expected));")
    lines.append("  end")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic write_accesses(string path);")
    lines.append("  int file = $fopen(path, \"w\");")
    lines.append("  $fdisplay(file, \"instance\\tpin\\tstate\\tedges\");")
    for index, (m, name, port) in enumerate(ports):
        lines.append("  for (int state = 0; state < 8; state++)")
        lines.append(f"    if (access_edges[{index}][state] != 0)")
        lines.append(f"      $fdisplay(file, \"{name}\\t{port}_CLK\\t{port}_MEN=%0d,{port}_WEN=%0d,{port}_REN=%0d\\t%0d\",")
        lines.append(f"                state[2], state[1], state[0], access_edges[{index}][state]);")
    lines.append("  $fclose(file);")
    lines.append("endtask")
    lines.append("")

    with open(arguments.include, "w") as include:
        include.write("\n".join(lines))


if __name__ == "__main__":
    main()
