#!/bin/sh
# Proofs that the surviving mutants cannot change what the chip sends, or with "bad" that observable variants fail them
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
cases=$root/tests/cases/mutants
rtl=$root/rtl
work=${MUTANT_PROOF_DIR:-$root/build/mutant_proofs}
mode=${1:-prove}

# Mutated module from the RTL and a patch
mutate() {
  name=$1
  module=$2
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$rtl/$module.sv" "$dir/rtl/$module.sv"
  patch -s -d "$dir" -p1 < "$cases/$name.patch" || return 1
  sed "s/^module $module\$/module ${module}_mutant/" "$dir/rtl/$module.sv" > "$dir/rtl/${module}_mutant.sv"
}

# Register correspondence with yosys equiv_*
# The nets named in the blacklist are the mutated ones, left unpaired so
# that every net after them is proven on both cones. A proof that leaves
# any pair unproven fails.
equiv_proof() {
  name=$1
  module=$2
  top=$3
  blacklist=$4
  shift 4
  mutate "$name" "$module" || return 1
  printf '%s\n' $blacklist > "$dir/blacklist"
  sources="$rtl/rtr_pkg.sv $rtl/lib/rtr_clock_gate.sv $root/tests/scan/sg13g2_slgcp_1.v $*"
  {
    for side in gold gate; do
      if [ $side = gold ]; then file=$rtl/$module.sv; else file=$dir/rtl/$module.sv; fi
      echo "read_verilog -sv $here/hist_sram_box.v"
      echo "read_slang --top $top $sources $file"
      echo "hierarchy -top $top"
      echo "proc; flatten; opt_clean"
      echo "rename $top $side"
      echo "design -stash $side"
    done
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "async2sync"
    echo "equiv_make -blacklist $dir/blacklist gold gate equiv"
    echo "hierarchy -top equiv"
    # Both copies read one SRAM model per half
    # The SRAM is a black box, so the gate copy's array output is tied to the
    # gold copy's, which is sound because every SRAM input is a proven pair.
    echo "delete c:*u_sram_gold c:*u_sram_gate"
    for half in 0 1; do
      net="u_hist.g_half[$half].u_ram.array_out"
      echo "select -assert-any w:${net}_gold"
      echo "connect -set ${net}_gate ${net}_gold"
      # The read bits' own copies of the array output are paired apart
      bit=0
      while [ $bit -lt 32 ]; do
        for wire in array_out u_read_mux.A0; do
          net="u_hist.g_half[$half].u_ram.g_read[$bit].u_bit.$wire"
          echo "select -assert-any w:${net}_gold"
          echo "connect -set ${net}_gate ${net}_gold"
        done
        bit=$((bit + 1))
      done
    done
    echo "equiv_simple -seq 2"
    echo "equiv_induct"
    echo "equiv_status -assert"
  } > "$dir/proof.ys"
  if [ "$top" = "$module" ]; then
    grep -v 'u_sram\|u_hist\.g_half' "$dir/proof.ys" > "$dir/proof.tmp" && mv "$dir/proof.tmp" "$dir/proof.ys"
  fi
  yosys -q -l "$dir/proof.log" "$dir/proof.ys" > /dev/null 2>&1
  status=$?
  grep -A2 'equiv cells in equiv:' "$dir/proof.log" | sed 's/^ */    /'
  return $status
}

# Result port against its mutant, k-induction with sby
tx_proof() {
  name=$1
  mutate "$name" result_tx || return 1
  cat > "$dir/proof.sby" <<SBY
[options]
mode prove
depth 16
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal clock_rule.v
read_slang --extern-modules --top result_tx_miter rtr_pkg.sv rtr_clock_gate.sv sg13g2_slgcp_1.v result_tx.sv result_tx_mutant.sv result_tx_miter.sv
prep -top result_tx_miter

[files]
$here/clock_rule.v
$rtl/rtr_pkg.sv
$rtl/lib/rtr_clock_gate.sv
$root/tests/scan/sg13g2_slgcp_1.v
$rtl/result_tx.sv
$dir/rtl/result_tx_mutant.sv
$here/result_tx_miter.sv
SBY
  sby -f -d "$dir/sby" "$dir/proof.sby" > "$dir/proof.log" 2>&1
  grep -E 'summary: (engine|successful|counterexample|  failed)|DONE' "$dir/proof.log" | sed 's/^SBY [0-9:]* /    /'
  grep -q 'DONE (PASS' "$dir/proof.log"
}

run() {
  label=$1
  shift
  start=$(date +%s)
  "$@"
  status=$?
  echo "$label: $( [ $status -eq 0 ] && echo PROVEN || echo 'NOT PROVEN' ) ($(( $(date +%s) - start )) s)"
  return $status
}

mkdir -p "$work"
failed=0
passed=0

if [ "$mode" = bad ]; then
  hist=m11_observable_residual
  tx=m13_observable_order
  loop=m14_observable_bit9
else
  hist=m11_flush_residual
  tx=m13_range_waiting
  loop=m14_error_bit0
fi

if run "$hist" equiv_proof $hist range_hist range_hist_observed \
    "range_mean_residual u_hist.range_mean_residual" \
    "$here/fold_cells.v $rtl/lib/rtr_fold_bit.sv $rtl/lib/rtr_hist_ram.sv $rtl/serial_divider.sv $here/range_hist_observed.sv"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

if run "$tx" tx_proof $tx; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

if run "$loop" equiv_proof $loop dr_loop dr_loop error_magnitude; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# An observable variant must fail its proof
if [ "$mode" = bad ]; then
  [ $passed -eq 0 ]
else
  [ $failed -eq 0 ]
fi
