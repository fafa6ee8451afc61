#!/usr/bin/env bash
# Scan shift simulation of a level's netlist.
# Usage: tests/scan_shift/run.sh [--bad|--bad-enable] vca_stripe [NETLIST]
#        tests/scan_shift/run.sh [--bad|--bad-enable] natron_vca [NETLIST [PARTITION_NETLIST]]
# --bad runs on a copy of the netlist with one SI pin moved, --bad-enable on
# one with one SE pin tied low. Both must fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "scan shift: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

bad=
case "${1:-}" in
  --bad) bad=SI; shift ;;
  --bad-enable) bad=SE; shift ;;
esac
level=${1:-}
case "$level" in
  vca_stripe|natron_vca) ;;
  *) fail "usage: tests/scan_shift/run.sh [--bad|--bad-enable] vca_stripe|natron_vca [NETLIST [PARTITION_NETLIST]]" ;;
esac
netlist=${2:-build/$level/6_final.v}
partition=${3:-build/vca_stripe/6_final.v}

# a folder of its own for each netlist, since make signoff runs the
# revisions' shifts beside the base's
work=build/scan_shift/$level
if [ "$netlist" != "build/$level/6_final.v" ]; then
  work=$work-$(dirname "$netlist" | tr -c 'A-Za-z0-9\n' '_')
fi
if [ -n "$bad" ]; then
  work=build/scan_shift/$level-bad-$bad
fi
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

[ -f "$netlist" ] || fail "no netlist $netlist"
echo "scan shift: $level from $netlist"
prepare_arguments=()
if [ "$level" = "natron_vca" ]; then
  [ -f "$partition" ] || fail "no partition netlist $partition"
  echo "scan shift: partition from $partition"
  prepare_arguments=(--partition "$partition")
fi

# Spoiled copy
if [ -n "$bad" ]; then
  chain=1
  if [ "$level" = "natron_vca" ]; then
    chain=17
  fi
  python3 tests/scan_shift/scan_netlist.py spoil "$level" "$netlist" --chain $chain --pin $bad --out "$work/spoiled.v" \
    || fail "could not spoil $netlist"
  netlist=$work/spoiled.v
fi

# Trace, testbench and stubs
python3 tests/scan_shift/scan_netlist.py prepare "$level" "$netlist" "${prepare_arguments[@]}" --out "$work" \
  || fail "netlist not read"

# Cell models from the kit's Liberty functions, typical corner
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7
libraries=()
for vt in LVT SLVT; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib* 2>/dev/null)
    [ -f "$library" ] || fail "no Liberty for $family $vt"
    libraries+=("$library")
  done
done
macros=(fakeram7_256x32 fakeram7_64x28 fakeram_256x64 fakeregfile_128x64)
python3 tests/scan_shift/scan_netlist.py models "${libraries[@]}" --cells "$work/cells.txt" \
    --skip ICGx1_ASAP7_75t_L vca_stripe "${macros[@]}" --out "$work/cells.v" \
  || fail "cell models missing"

sources=("$work/cells.v" "$work/stubs.v" tb/cells/ICGx1_ASAP7_75t_L.sv)
for macro in "${macros[@]}"; do
  sources+=("rtl/models/$macro.sv")
done
if [ "$level" = "natron_vca" ]; then
  sources+=("$partition")
fi
sources+=("$netlist" "$work/scan_shift_tb.sv")

# Build. Verilator's DFG pass and an optimizing C++ compile would cost
# minutes on these netlists and save a second or two of simulation.
echo "scan shift: building"
verilator --binary --timing -j 4 --build-jobs 4 --timescale 1ns/1ps --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --x-assign unique --x-initial unique -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$work/obj" "${sources[@]}" \
    > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$work/obj/Vscan_shift_tb" ]; then
  grep -m 20 -i "%Error" "$work/build.log"
  fail "build failed, see $work/build.log"
fi
built=$SECONDS

# Shift, with random starting states
timeout 600 "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$work/run.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 5 "$work/run.log"
  fail "simulation ended with status $status, see $work/run.log"
fi

python3 tests/scan_shift/scan_netlist.py judge "$level" --trace "$work/trace.json" --log "$work/run.log"
status=$?
echo "scan shift: build $((built - start)) s, simulation $((SECONDS - built)) s"
if [ $status -ne 0 ]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"
