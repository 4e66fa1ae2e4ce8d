#!/usr/bin/env python3
"""Compare the SRAM Liberty that the flow reads with what sign-off timed with."""
import argparse
import filecmp
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("signoff_run", type=pathlib.Path)
parser.add_argument("flow_views", type=pathlib.Path)
args = parser.parse_args()

scripts = sorted(args.signoff_run.glob("timing/*/*/sta.tcl"))
if not scripts:
    sys.exit(f"no timing scripts under {args.signoff_run}/timing")

read = set()
for script in scripts:
    for line in script.read_text().splitlines():
        if line.startswith("set ::so::libs"):
            read.update(re.findall(r'"([^"]*RM_IHPSG13_[^"]*\.lib)"', line))
if not read:
    sys.exit("no SRAM Liberty in sign-off's timing scripts")

failed = 0
for path in sorted(read):
    signoff_lib = pathlib.Path(path)
    flow_lib = args.flow_views / signoff_lib.name
    if not signoff_lib.is_file() or not flow_lib.is_file():
        print(f"missing: {signoff_lib if not signoff_lib.is_file() else flow_lib}")
        failed += 1
    elif filecmp.cmp(signoff_lib, flow_lib, shallow=False):
        print(f"same      {signoff_lib.name}")
    else:
        print(f"different {signoff_lib.name}: {signoff_lib} and {flow_lib}")
        failed += 1

print(f"{len(read)} SRAM Liberty files read by sign-off, {failed} not the flow's")
sys.exit(1 if failed else 0)
