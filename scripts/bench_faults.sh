#!/bin/bash
# ============================================================================
# bench_faults.sh          The bench on RTL with known faults, which must fail
# ============================================================================
#
# Each line of tests/cases/bench_faults.txt names a patch in tests/cases, the
# bench run that shows the fault, and the text that the run's first MISMATCH
# line must hold. The bench is built with Verilator on rtl/ as it is and on
# a patched copy of rtl/ for each patch, and each named run is made on both.
# Exits 0 only when every run on rtl/ prints BENCH PASS and no BENCH FAIL, and every run on a
# patched copy prints BENCH FAIL, with the text in its first MISMATCH line.
# A missing tool or file exits 2; a failed patch, build or expectation, or
# a time-out, exits 1. FAULTS_WORK keeps the files elsewhere than
# build/bench_faults, and FAULTS_TABLE names another table.
#
# The kit's clock gate and clock mux cells are modelled here at the function
# their Liberty gives, since Verilator takes no UDP.

set -u
cd "$(dirname "$0")/.."

work=${FAULTS_WORK:-build/bench_faults}
table=${FAULTS_TABLE:-tests/cases/bench_faults.txt}
seconds=${FAULTS_SECONDS:-300}
jobs=${FAULTS_JOBS:-4}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in verilator python3 patch timeout make; do
  if ! command -v "$tool" > /dev/null; then
    echo "bench_faults: $tool not found"
    exit 2
  fi
done
if [ ! -f "$table" ]; then
  echo "bench_faults: $table not found"
  exit 2
fi
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work"/*

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || exit 2
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 2

cat > "$work/cells.sv" << 'EOF'
// Function of the three kit cells that the RTL instantiates
module ICGx2_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
module INVx2_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_L (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
EOF

# Rows: patch, run, expected text (the rest of the line)
rows=()
while read -r patch_name run text; do
  case "$patch_name" in ''|'#'*) continue ;; esac
  if [ ! -f "tests/cases/$patch_name" ] || [ -z "$run" ] || [ -z "$text" ]; then
    echo "bench_faults: unreadable row: $patch_name $run $text"
    exit 2
  fi
  rows+=("$patch_name|$run|$text")
done < "$table"
if [ ${#rows[@]} -eq 0 ]; then
  echo "bench_faults: no rows in $table"
  exit 2
fi

# ----------------------------------------------------------------------------
# Builds: rtl/ as it is, and one patched copy a row
# ----------------------------------------------------------------------------

build_bench() {
  local name=$1 root=$2
  local files=()
  for f in $rtl; do files+=("$root/$f"); done
  timeout "$seconds" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --build-jobs "$jobs" --Mdir "$work/$name/obj" --top-module ohp_tb -o bench \
    "$work/cells.sv" tb/models/*.sv "${files[@]}" $bench > "$work/$name/build.log" 2>&1
}

status=0
mkdir -p "$work/rtl"
build_bench rtl . &
pids=($!)
for row in "${rows[@]}"; do
  patch_name=${row%%|*}
  name=${patch_name%.patch}
  mkdir -p "$work/$name/tree"
  cp -r rtl "$work/$name/tree/"
  if ! patch -s -p1 -d "$work/$name/tree" < "tests/cases/$patch_name" > "$work/$name/patch.log" 2>&1; then
    echo "FAIL  $name: patch does not apply"
    cat "$work/$name/patch.log"
    exit 1
  fi
  build_bench "$name" "$work/$name/tree" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  echo "bench_faults: a build failed, see $work/*/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run_bench() {
  local name=$1 run=$2
  timeout "$seconds" "$work/$name/obj/bench" +verilator+seed+1 "+test=$run" "+period_ns=$period" \
    > "$work/$name/run.$run.log" 2>&1
}

for row in "${rows[@]}"; do
  patch_name=${row%%|*}
  rest=${row#*|}
  run=${rest%%|*}
  text=${rest#*|}
  name=${patch_name%.patch}

  if [ ! -f "$work/rtl/run.$run.log" ]; then
    run_bench rtl "$run"
  fi
  if ! grep -q '^BENCH PASS$' "$work/rtl/run.$run.log" || grep -q 'BENCH FAIL' "$work/rtl/run.$run.log"; then
    echo "FAIL  rtl: run $run does not pass"
    status=1
  else
    echo "PASS  rtl: run $run passes"
  fi

  run_bench "$name" "$run"
  first=$(grep -m 1 'MISMATCH' "$work/$name/run.$run.log")
  if ! grep -q '^BENCH FAIL' "$work/$name/run.$run.log"; then
    echo "FAIL  $name: run $run does not fail"
    status=1
  elif [[ "$first" != *"$text"* ]]; then
    echo "FAIL  $name: run $run fails, but its first mismatch is: $first"
    status=1
  else
    echo "PASS  $name: run $run fails: ${first#*MISMATCH }"
  fi
done

if [ $status -eq 0 ]; then
  echo "bench_faults: PASS"
else
  echo "bench_faults: FAIL"
fi
exit $status
