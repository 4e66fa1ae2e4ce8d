#!/bin/bash
# Self-test of the pattern validation on the ATPG's small circuit
# usage: selftest.sh PATSIM ATPG OUTDIR LIBERTY...
set -u
patsim=$1
atpg=$2
out=$3
shift 3
case=tests/cases/atpg
liberty=()
for lib in "$@"; do liberty+=(--liberty "$lib"); done

rm -rf "$out"
mkdir -p "$out/atpg" "$out/planted" "$out/good" "$out/flipped" "$out/injected" "$out/relabelled"
failures=0
expect() {
    if [ "$1" = yes ]; then
        echo "SELFTEST ok: $2"
    else
        echo "SELFTEST FAILED: $2"
        failures=$((failures + 1))
    fi
}

# ATPG runs, plain and with a planted fault simulator error. The planted cell
# is the and gate because every xor fault of this circuit is first excited
# where it is also observed, so the default planted cell changes no claim here.
run_atpg() {
    "$atpg" --netlist $case/atpg_case.v --chains $case/chains.txt --stil-name atpg_case.stil "${liberty[@]}" \
        --constant test_mode=1 --constant rst_n=1 --constant func_clk=0 --reset rst_n --scan-enable scan_en \
        --threads 1 --seed 1 --target 0 --output "$@"
}
run_atpg "$out/atpg" > "$out/atpg.log" 2>&1 || { echo "SELFTEST FAILED: ATPG run"; exit 1; }
run_atpg "$out/planted" --plant-error --plant-cell sg13g2_and2_1 > "$out/planted.log" 2>&1 ||
    { echo "SELFTEST FAILED: planted ATPG run"; exit 1; }

validate() {
    local mode=$1
    shift
    "$patsim" "$mode" --netlist $case/atpg_case.v --chains $case/chains.txt "${liberty[@]}" --threads 2 "$@"
}

# ATPG patterns and fault list: both must pass
validate check --stil "$out/atpg/atpg_case.stil" --out "$out/good" > "$out/good/check.log" 2>&1
status=$?
expect "$([ $status -eq 0 ] && grep -q '^PATTERNS CHECK PASS' "$out/good/check.txt" && echo yes)" \
    "the ATPG's patterns pass the check"
validate inject --stil "$out/atpg/atpg_case.stil" --faults "$out/atpg/faults.txt" --out "$out/good" \
    > "$out/good/inject.log" 2>&1
status=$?
expect "$([ $status -eq 0 ] && grep -q '^PATTERNS INJECT PASS' "$out/good/inject.txt" && echo yes)" \
    "the ATPG's fault list passes the injection"
grep 'DEVIATION' "$out/good/inject.txt"

# one expected bit flipped: the check must fail on that bit
python3 dft/validate/flip_expected.py "$out/atpg/atpg_case.stil" "$out/flipped/flipped.stil" > "$out/flipped/flipped.txt"
validate check --stil "$out/flipped/flipped.stil" --out "$out/flipped" > "$out/flipped/check.log" 2>&1
status=$?
expect "$([ $status -eq 1 ] && grep -q '^PATTERNS CHECK FAIL' "$out/flipped/check.txt" &&
    grep -F -q -f "$out/flipped/flipped.txt" "$out/flipped/check.txt" && echo yes)" \
    "a flipped expected bit ($(cat "$out/flipped/flipped.txt")) fails the check"

# planted error: a detection the planted run adds must show as a deviation
diff <(grep -v '^#' "$out/atpg/faults.txt") <(grep -v '^#' "$out/planted/faults.txt") | sed -n 's/^> //p' \
    > "$out/injected/planted_claims.txt"
validate inject --stil "$out/planted/atpg_case.stil" --faults "$out/planted/faults.txt" --out "$out/injected" \
    > "$out/injected/inject.log" 2>&1
status=$?
found=no
while read -r instance pin stuck class pattern rest; do
    if grep -q "^$instance $pin $stuck $class $pattern .*no mismatch  DEVIATION" "$out/injected/inject.txt"; then
        echo "planted claim found: $instance $pin stuck-at-$stuck $class in pattern $pattern gives no mismatch"
        found=yes
    fi
done < "$out/injected/planted_claims.txt"
expect "$([ $status -eq 1 ] && [ -s "$out/injected/planted_claims.txt" ] && [ $found = yes ] && echo yes)" \
    "the planted error's claims fail the injection"

# implied clock faults from registers all at 0 and all at 1: the ATPG's pass, and a tied fault
# relabelled as an implied clock fault changes nothing, so it must fail
validate starts --stil "$out/atpg/atpg_case.stil" --faults "$out/atpg/faults.txt" --out "$out/good" \
    > "$out/good/starts.log" 2>&1
status=$?
expect "$([ $status -eq 0 ] && grep -q '^PATTERNS STARTS PASS' "$out/good/clock_starts.txt" && echo yes)" \
    "the implied clock faults fail the chain test from either power-up value"
awk '!/^#/ && $4 == "TI" && !done { $4 = "DI"; $7 = "chain_test:clock"; done = 1; print > "/dev/stderr" } { print }' \
    "$out/atpg/faults.txt" > "$out/relabelled/faults.txt" 2> "$out/relabelled/relabelled.txt"
validate starts --stil "$out/atpg/atpg_case.stil" --faults "$out/relabelled/faults.txt" --out "$out/relabelled" \
    > "$out/relabelled/starts.log" 2>&1
status=$?
read -r instance pin stuck rest < "$out/relabelled/relabelled.txt"
expect "$([ $status -eq 1 ] && grep -q "^$instance $pin $stuck DI chain_test:clock .*DEVIATION" "$out/relabelled/clock_starts.txt" &&
    echo yes)" "a tied fault relabelled as an implied clock fault ($instance $pin stuck-at-$stuck) fails the start check"

if [ $failures -ne 0 ]; then
    echo "PATTERNS SELFTEST FAIL ($failures)"
    exit 1
fi
echo "PATTERNS SELFTEST PASS"
