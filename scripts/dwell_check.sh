#!/bin/bash
# ============================================================================
# dwell_check.sh           Aligner dwell simulation with Icarus
# ============================================================================
#
# Exits 0 only when every case prints DWELL PASS. A missing tool or kit file
# exits 2, a compile error, failed case or time-out exits 1.
# DWELL_PATCH applies a patch to a copy of rtl/ under the work folder and
# simulates the copy, for the bad input in tests/cases; DWELL_WORK keeps the
# simulation's files elsewhere.

set -u
patch_file=${DWELL_PATCH:+$(readlink -f "$DWELL_PATCH")}
cd "$(dirname "$0")/.."

build=${DWELL_WORK:-build/dwell}
cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
seconds=${DWELL_SECONDS:-120}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp awk python3 patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "dwell_check: $tool not found"
    exit 2
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$cells" ]; then
  echo "dwell_check: ASAP7 sequential cell models not found (FLOW_HOME=${FLOW_HOME:-unset})"
  exit 2
fi
mkdir -p "$build"
rm -rf "$build/dwell.vvp" "$build"/simulation*.log "$build/tree"

# ----------------------------------------------------------------------------
# Clock gate model: the kit's ICGx2 cell under the name used by the RTL
# ----------------------------------------------------------------------------

awk '
  /^primitive altos_latch / && !primitive_done { keep = 1 }
  /^module ICGx2_ASAP7_75t_R / { keep = 1 }
  keep { print }
  /^endprimitive/ && keep { keep = 0; primitive_done = 1 }
  /^endmodule/ && keep { keep = 0 }
' "$cells" | sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' > "$build/icg_model.v"
if ! grep -q "module ICGx2_ASAP7_75t_L" "$build/icg_model.v" || ! grep -q "primitive altos_latch" "$build/icg_model.v"; then
  echo "dwell_check: clock gate cell not found in $cells"
  exit 2
fi

# ----------------------------------------------------------------------------
# RTL, patched in a copy when asked
# ----------------------------------------------------------------------------

rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/ohp.sv"))')
if [ -n "$patch_file" ]; then
  mkdir -p "$build/tree"
  cp -r rtl "$build/tree/"
  if ! patch -s -p1 -d "$build/tree" < "$patch_file"; then
    echo "dwell_check: $DWELL_PATCH does not apply to rtl/"
    exit 2
  fi
  rtl=$(for file in $rtl; do echo "$build/tree/$file"; done)
  echo "dwell_check: RTL patched with $DWELL_PATCH"
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# The top level is left out, since it names kit cells and macros that the
# aligner does not use.
if ! iverilog -g2012 -s ohp_dwell_tb -o "$build/dwell.vvp" \
     "$build/icg_model.v" $rtl tb/ohp_dwell_tb.sv > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log"
  echo "dwell_check: compile failed"
  exit 1
fi

# One simulation a case, run side by side, because each takes about 15 s in
# Icarus.
pids=""
for distance in 2040 2041 2042 2043 2044; do
  timeout "$seconds" vvp -n "$build/dwell.vvp" +distance=$distance > "$build/simulation_$distance.log" 2>&1 &
  pids="$pids $!"
done

failures=0
for pid in $pids; do
  wait "$pid"
  status=$?
  if [ $status -eq 124 ]; then
    echo "dwell_check: a case stopped after $seconds s"
  fi
  if [ $status -ne 0 ]; then
    failures=$((failures + 1))
  fi
done

cat "$build"/simulation_*.log | tee "$build/simulation.log"
passed=$(grep -c "^DWELL PASS" "$build/simulation.log")
if [ $failures -ne 0 ] || [ "$passed" -ne 5 ]; then
  echo "dwell_check: FAIL, $passed of 5 cases passed"
  exit 1
fi
echo "dwell_check: PASS"
