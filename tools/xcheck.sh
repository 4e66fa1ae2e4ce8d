#!/bin/sh
# Four-state simulation of the chip from reset: no control output may be
# unknown. XCHECK_RTL replaces the design's file list, XCHECK_WORK the folder.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
work=${XCHECK_WORK:-$root/build/xcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
cd "$root"

rtl=${XCHECK_RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  for file in $rtl; do
    echo "$file"
  done
  echo "tests/xcheck/owyhee_xcheck_tb.sv"
} > "$work/files.f"

status=0
poppy sim -f "$work/files.f" --top owyhee_xcheck_tb --timescale 1ns/1ps +define+FUNCTIONAL -nospecify --seed 1 \
  > "$work/xcheck.log" 2>&1 || status=$?
grep -v "warning" "$work/xcheck.log"
[ "$status" -eq 0 ] && grep -q "^no unknown control output" "$work/xcheck.log"
