#!/bin/bash
# ============================================================================
# xcheck_reset.sh          Four-state reset simulation with Icarus
# ============================================================================
#
# Exits 0 only when the simulation reaches its end and every control output
# is known after both resets. A missing tool or kit file exits 2.
# XCHECK_PLUSARGS=+no_core_reset leaves the core reset out and must fail;
# XCHECK_WORK keeps the simulation's files elsewhere.

set -u
cd "$(dirname "$0")/.."

build=${XCHECK_WORK:-build/xcheck}
cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp awk python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "xcheck_reset: $tool not found"
    exit 2
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$cells" ]; then
  echo "xcheck_reset: ASAP7 sequential cell models not found (FLOW_HOME=${FLOW_HOME:-unset})"
  exit 2
fi
mkdir -p "$build"
rm -f "$build/xcheck.vvp" "$build/simulation.log"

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
  echo "xcheck_reset: clock gate cell not found in $cells"
  exit 2
fi

# ----------------------------------------------------------------------------
# Clock mux models: the kit's inverter and AO22 cells under the RTL's names
# ----------------------------------------------------------------------------

kit=$(dirname "$cells")
rm -f "$build/clock_mux_model.v"
for entry in INVx2:asap7sc7p5t_INVBUF_RVT_TT_201020.v AO22x2:asap7sc7p5t_AO_RVT_TT_201020.v; do
  cell=${entry%%:*}
  models="$kit/${entry#*:}"
  if [ -f "$models" ]; then
    awk -v name="${cell}_ASAP7_75t_R" '
      $1 == "module" && $2 == name { keep = 1 }
      keep { print }
      /^endmodule/ && keep { keep = 0 }
    ' "$models" | sed "s/${cell}_ASAP7_75t_R/${cell}_ASAP7_75t_L/" >> "$build/clock_mux_model.v"
  fi
  if ! grep -q "module ${cell}_ASAP7_75t_L" "$build/clock_mux_model.v" 2> /dev/null; then
    echo "xcheck_reset: ${cell}_ASAP7_75t_R not found in $models"
    exit 2
  fi
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if ! iverilog -g2012 -s ohp_xcheck_tb -o "$build/xcheck.vvp" \
     "$build/icg_model.v" "$build/clock_mux_model.v" tb/models/*.sv $rtl tb/ohp_xcheck_tb.sv > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log"
  echo "xcheck_reset: compile failed"
  exit 1
fi

vvp -n "$build/xcheck.vvp" ${XCHECK_PLUSARGS:-} > "$build/simulation.log" 2>&1
status=$?
cat "$build/simulation.log"
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$build/simulation.log"; then
  echo "xcheck_reset: FAIL"
  exit 1
fi
echo "xcheck_reset: PASS"
