#!/usr/bin/env bash
# Scan shift simulation of the stitched serpa_sch netlist
#
# CHECK_SELFTEST=1 moves one scan input in chain 3 so that the chain skips a
# flop, and the run must then fail. On the placed database it did: the chain
# traced one flop short, and its pattern came out after 2036 of 2037 cycles.
set -uo pipefail

database=${CHECK_DB:?}
chain_file=${SCAN_CHAINS:?}
out=${SCAN_DIR:?}
threads=${THREADS:-4}
platform=${FLOW_HOME:?}/platforms/asap7

mkdir -p "$out"
rm -f "$out/netlist.v" "$out/chains.txt" "$out/shift.log"
failed=0

elapsed() {
  printf '%.1f s' "$(echo "$(date +%s.%N) - $1" | bc)"
}

# netlist and chain table
start=$(date +%s.%N)
CHECK_DB=$database SCAN_CHAINS=$chain_file SCAN_DIR=$out \
  openroad -no_init -exit -log "$out/netlist.log" checks/scan_shift.tcl > /dev/null 2>&1
status=$?
grep -E '^(PASS|FAIL|self-test|netlist)' "$out/netlist.log"
echo "netlist: $(elapsed "$start")"
if [ $status -eq 1 ]; then
  failed=1
elif [ $status -ne 0 ] || [ ! -s "$out/netlist.v" ] || [ ! -s "$out/chains.txt" ]; then
  echo "FAIL scan shift: no netlist or chain table, see $out/netlist.log"
  exit 1
fi

# Cell models from the Liberty views, any corner, every Vt. Yosys leaves out
# the clock gates, whose model comes from tb/macros.
start=$(date +%s.%N)
libraries=""
for vt in RVT LVT SLVT; do
  libraries="$libraries $(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${vt}_TT_nldm_*.lib* | tr '\n' ' ')"
done
if ! TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $out/cells.v" > /dev/null 2>&1; then
  tail -n 20 "$out/cells.log"
  echo "FAIL scan shift: cell models not written, see $out/cells.log"
  exit 1
fi

# Every other size of clock gate behaves as the ICGx1 model, which is copied
# under the name of each size that the netlist uses and tb/macros lacks.
gate_models=""
for master in $(grep -o -E '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' "$out/netlist.v" | sort -u); do
  if [ ! -f "tb/macros/$master.v" ]; then
    sed "s/ICGx1_ASAP7_75t_L/$master/g" tb/macros/ICGx1_ASAP7_75t_L.v > "$out/$master.v"
    gate_models="$gate_models $out/$master.v"
  fi
done

# The shift takes a second, so the C++ compiler does not optimize: that
# takes minutes off the build.
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_shift_tb -Mdir "$out/obj" \
    "$out/cells.v" tb/macros/*.v $gate_models "$out/netlist.v" checks/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  grep -m 20 -E '%Error' "$out/build.log"
  echo "FAIL scan shift: testbench not built, see $out/build.log"
  exit 1
fi
echo "models and testbench: $(elapsed "$start")"

# Verilator picks one driver of a net that has two, so such a net would pass
# unseen in the shift.
multiple=$(grep -c '%Warning-MULTIDRIVEN' "$out/build.log")
if [ "$multiple" -gt 0 ]; then
  echo "FAIL scan shift: $multiple signals with more than one driver in the netlist, first: $(grep -m 1 '%Warning-MULTIDRIVEN' "$out/build.log" | sed -E 's/^%Warning-MULTIDRIVEN: [^ ]+ //; s/\. .*//')"
  failed=1
fi

# shift
start=$(date +%s.%N)
timeout 900 "$out/obj/Vscan_shift_tb" +chains="$out/chains.txt" > "$out/shift.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$out/shift.log"
echo "shift: $(elapsed "$start")"
verdict=$(grep -v -e '^- ' -e '^ *$' "$out/shift.log" | tail -n 1)
chains=$(wc -l < "$out/chains.txt")
reported=$(grep -c -E '^(PASS|FAIL) chain [0-9]+:' "$out/shift.log")
if [ $status -ne 0 ] || [ "$verdict" != "SCAN SHIFT PASS" ] || [ "$reported" -ne "$chains" ]; then
  [ $status -ne 124 ] || echo "FAIL scan shift: no result after 900 s"
  [ "$reported" -eq "$chains" ] || echo "FAIL scan shift: $reported chain results for $chains chains"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "check_scan: FAIL"
  exit 1
fi
echo "check_scan: PASS, $chains chains"
