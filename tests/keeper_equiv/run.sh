#!/usr/bin/env bash
# Proves the step keeper equal, register for register, to its form before the
# late-accept restructure (commit 77ac865), with Yosys's equiv passes.
# tests/keeper_equiv/run.sh --bad proves it against a copy with one select
# swapped, which must fail.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/keeper_equiv
mkdir -p "$work"

if ! git show 77ac865:rtl/top/vca_step_keeper.sv > "$work/gold.sv" 2>/dev/null; then
  echo "keeper equivalence: commit 77ac865 is not in this checkout"
  echo "KEEPER EQUIV FAIL"
  exit 1
fi
cp rtl/top/vca_step_keeper.sv "$work/gate.sv"
if [ "${1:-}" = "--bad" ]; then
  sed -i 's/down\[s\]\[j\] ? ahead\[s\]\[j\]\[0\]/down[s][j] ? ahead[s][j][1]/' "$work/gate.sv"
  cmp -s rtl/top/vca_step_keeper.sv "$work/gate.sv" && { echo "keeper equivalence: the bad copy is unchanged"; echo "KEEPER EQUIV FAIL"; exit 1; }
fi

cat > "$work/equiv.ys" <<YS
read_slang $work/gold.sv --top vca_step_keeper
rename vca_step_keeper gold
proc; opt_clean
design -save gold_design
design -reset
read_slang $work/gate.sv --top vca_step_keeper
rename vca_step_keeper gate
proc; opt_clean
design -save gate_design
design -load gold_design
design -copy-from gate_design -as gate gate
proc; memory; opt_clean; async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
YS
if yosys -q -l "$work/equiv.log" -s "$work/equiv.ys" > /dev/null 2>&1 && grep -q "Equivalence successfully proven" "$work/equiv.log"; then
  grep "are proven" "$work/equiv.log"
  echo "KEEPER EQUIV PASS"
else
  grep -E "unproven|ERROR" "$work/equiv.log" | tail -3
  echo "KEEPER EQUIV FAIL"
  exit 1
fi
