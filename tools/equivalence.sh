#!/bin/bash
# Equivalence of a flow netlist with the RTL
set -euo pipefail

netlist=$(realpath "$1")
top=owyhee_rtr
work=$(realpath -m "${EQUIVALENCE_WORK:-build/flow/equivalence}")
refs=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$refs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
pads=$refs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
srams=(
  $refs/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
  $refs/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
)
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}

mkdir -p "$work/ref" "$work/netlist"
if [ "$netlist" != "$work/netlist/$top.v" ]; then
  cp "$netlist" "$work/netlist/$top.v"
fi
rm -rf "$work/stages"
cp -r "$(realpath build/flow/synth/stages)" "$work/stages"

# Reference from the RTL
gatesyn ref --top $top --lib "$cells" --lib "$pads" --lib "${srams[0]}" --lib "${srams[1]}" \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $rtl > "$work/ref/ref.log" 2>&1

# Logic view of the pads
# eqcheck takes the kit's pad cells (pad_cell: true) for boxes, whose outputs
# are then free, so scan_en and test_mode would not be held behind their pads.
# This plain view of the same cells stands in for the kit's pad library.
{
  echo 'library (pad_logic) {'
  echo '  delay_model : table_lookup;'
  echo '  time_unit : "1ns";'
  echo '  voltage_unit : "1V";'
  echo '  current_unit : "1uA";'
  echo '  capacitive_load_unit (1,pf);'
  echo '  cell (sg13g2_IOPadIn) {'
  echo '    area : 1;'
  echo '    pin (pad) { direction : input; capacitance : 0.001; }'
  echo '    pin (p2c) { direction : output; function : "pad"; }'
  echo '  }'
  echo '  cell (sg13g2_IOPadOut16mA) {'
  echo '    area : 1;'
  echo '    pin (c2p) { direction : input; capacitance : 0.001; }'
  echo '    pin (pad) { direction : output; function : "c2p"; }'
  echo '  }'
  for supply in Vdd Vss IOVdd IOVss; do
    echo "  cell (sg13g2_IOPad$supply) { area : 1; }"
  done
  echo '}'
} > "$work/pads.lib"

# Unknowns of the RTL, printed before the check
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi

# Functional mode only: scan_en and test_mode held low, so the chains and the
# test clock muxes are out of the comparison. The scan-out bits share the
# result pins behind the test_mode mux, so no port needs to come off.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['netlist/$top.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['pads.lib', '$cells', '${srams[0]}', '${srams[1]}']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'evt_clk', 'spi_sclk', 'scan_clk0', 'scan_clk1', 'scan_clk2', 'scan_clk3']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['stages']
threads: ${EQUIVALENCE_THREADS:-8}
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real build folder with its inputs one folder below.
cd "$work"
eqcheck --config job.yaml
