#!/usr/bin/env bash
# Four-state RTL simulation with Icarus: no control output may be unknown after reset
set -euo pipefail

top=${1:-rtl/lemur_bha.sv}
work=${2:-build/dft/four_state}
mkdir -p "$work"

# The given top stands in for rtl/lemur_bha.sv.
sources=()
for file in rtl/*.sv; do
    [[ $file == rtl/lemur_bha.sv ]] || sources+=("$file")
done
sources+=("$top" rtl/models/*.sv tb/four_state/fakeram_256x128.sv tb/four_state/ICGx1_ASAP7_75t_R.sv
          tb/four_state/four_state_tb.sv)

echo "Four-state simulation of $top"
if ! iverilog -g2012 -o "$work/sim.vvp" -s four_state_tb "${sources[@]}" > "$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    echo "FOUR STATE FAIL: Icarus could not build the simulation"
    exit 1
fi

# Icarus makes a process sensitive to the whole vector where a constant part
# select is read in always_comb. That only costs speed, so those lines are
# counted; any other message is shown.
sensitivity=$(grep -c "sorry: constant selects in always_\* processes" "$work/compile.log" || true)
grep -v "sorry: constant selects in always_\* processes" "$work/compile.log" || true
echo "Icarus: $sensitivity whole-vector sensitivity notes, listed in $work/compile.log"

vvp -n "$work/sim.vvp" | tee "$work/simulate.log"
if [[ $(grep -c "^FOUR STATE PASS" "$work/simulate.log") -ne 1 ]] || grep -q "FOUR STATE FAIL" "$work/simulate.log"; then
    exit 1
fi
