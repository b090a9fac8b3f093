#!/usr/bin/env bash
# ============================================================================
# tim_mode.sh              ECO stage of the TIM detection mode
# ============================================================================

set -euo pipefail

base=build/ohp
eco=build/tim_mode
logs=$eco/logs
root=$(pwd)
openroad="openroad -no_init -exit"
mkdir -p "$logs" "$eco/reports"

session() {
    local log=$1
    shift
    echo "${log#$logs/}"
    if ! "$@" > "$log" 2>&1; then
        tail -n 30 "$log"
        exit 1
    fi
}

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The project's synthesis script writes into build/ohp of the folder it runs
# in, so it runs unchanged in a folder of its own
synth=$eco/synth
mkdir -p "$synth/build/ohp"
ln -sfn "$root/flow" "$synth/flow"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("eco/tim_mode.json"))["files"]))')
session "$logs/1_synth.log" env RTL_FILES="$(for file in $rtl; do printf '%s ' "$root/$file"; done)" \
    bash -c "cd $synth && yosys -c flow/synth.tcl"
cp "$synth/build/ohp/1_synth.v" "$eco/1_synth.v"

# ----------------------------------------------------------------------------
# Patch: changed cones into release 1.1's routed netlist
# ----------------------------------------------------------------------------

session "$logs/2_patch.log" python3 flow/eco_patch.py \
    --layout "$base/7_eco.v" --layout-def "$base/7_eco.def" --synth "$eco/1_synth.v" \
    --liberty $(ls "$synth"/build/ohp/lib/*.lib) \
    --hold scan_en=0 scan_mode=0 --inserted 'scan_out*' \
    --scan-master SDFHx1_ASAP7_75t_L --prefix tim_mode \
    --tcl "$eco/tim_mode_patch.tcl" --report "$eco/reports/tim_mode_patch.rpt" --work "$eco/reports"
grep -E '^(registers|cells|layout|connections|nets|proof)' "$eco/reports/tim_mode_patch.rpt"

# ----------------------------------------------------------------------------
# Place, route and repair with the base's scripts
# ----------------------------------------------------------------------------

# The base's ECO rounds, views and own checks run unchanged in a work folder
# whose build/ohp holds the patched database, as 6_final and then 7_eco, and
# whose RTL, bench and design file are the patched ones
work=$eco/work
mkdir -p "$work/build/ohp" "$work/build/signoff" "$root/build/signoff/ohp_tim_mode"
for item in flow constraints scripts tests signoff eco Makefile; do
    ln -sfn "$root/$item" "$work/$item"
done
ln -sfn "$root/eco/tim_mode.json" "$work/design.json"
ln -sfn "$root/$eco/src/rtl" "$work/rtl"
ln -sfn "$root/$eco/src/tb" "$work/tb"
ln -sfn "$root/$eco" "$work/build/tim_mode"
ln -sfn "$root/$eco/1_synth.v" "$work/build/ohp/1_synth.v"
ln -sfn "$root/build/signoff/ohp_tim_mode" "$work/build/signoff/ohp"
stage=$root/$work/build/ohp

session "$logs/3_place.log" bash -c "cd $work && TIM_IN=$root/$base/7_eco.odb TIM_PATCH=$root/$eco/tim_mode_patch.tcl \
    TIM_OUT=$stage/tim_mode_placed.odb TIM_NETS=$stage/tim_mode_placed.nets \
    TIM_NETS_REWIRED=$stage/tim_mode_placed.rewired $openroad flow/tim_mode.tcl"
grep '^TIM_MODE: ' "$logs/3_place.log"

# Repair of the patch's paths before its route, one mode a session as in
# flow/eco.sh, at the 6 ps that release 1.1's last round held. New and
# rewired nets are estimated from their placement, as in the base's later
# rounds: on this database, routed by an ECO, repair_design stopped on a net
# whose global route reached one of its five pins (RSZ-0074). Every other
# net keeps its extraction.
input=$stage/tim_mode_placed.odb
nets=$stage/tim_mode_placed.rewired
for mode in func shift capture; do
    python3 flow/spef_drop.py "$base/7_eco.spef" "$nets" "$stage/tim_mode_$mode.spef" > /dev/null
    session "$logs/4_repair_$mode.log" bash -c "cd $work && ECO_MODE=$mode ECO_HOLD_MARGIN=6 ECO_ESTIMATE=placement \
        ECO_IN=$input ECO_SPEF=$stage/tim_mode_$mode.spef ECO_NETS_IN=$nets \
        ECO_OUT=$stage/tim_mode_$mode.odb ECO_NETS_OUT=$stage/tim_mode_$mode.nets $openroad flow/eco_repair.tcl"
    grep '^ECO: .*cells new' "$logs/4_repair_$mode.log"
    input=$stage/tim_mode_$mode.odb
    nets=$stage/tim_mode_$mode.nets
done
sort -u "$nets" "$stage/tim_mode_placed.nets" > "$stage/tim_mode_route.nets"
nets=$stage/tim_mode_route.nets

# Of the nets whose wiring meets a pin away from its access points, only
# those on the cells of the changed nets are taken up, so that the route
# leaves the rest of the block as it is
session "$logs/5_access.log" bash -c "cd $work && openroad -python -no_init flow/eco_access.py \
    $input $nets $stage/tim_mode_access_all.nets"
session "$logs/5_neighbours.log" openroad -python -no_init flow/eco_neighbours.py \
    "$input" "$nets" "$stage/tim_mode_neighbours.nets"
grep -F -x -f "$stage/tim_mode_neighbours.nets" "$stage/tim_mode_access_all.nets" > "$stage/tim_mode_access.nets" || true
echo "tim_mode: $(wc -l < "$stage/tim_mode_access.nets") of $(wc -l < "$stage/tim_mode_access_all.nets") nets off their access points lie on the changed cells"

session "$logs/5_route.log" bash -c "cd $work && ECO_IN=$input ECO_NETS=$nets ECO_ACCESS=$stage/tim_mode_access.nets \
    ECO_OUT=$stage/6_final ECO_ROUTE=incremental $openroad flow/eco_route.tcl"
grep '^ECO: ' "$logs/5_route.log"

# The start database is release 1.1's converged result, whose last round
# held 6 ps at every endpoint. The rounds hold the same 6 ps from the first,
# so that they repair the patch's paths and not the base's endpoints
# between 6 and 8 ps.
echo "6_rounds"
(cd "$work" && ECO_FIRST_MARGIN=6 bash flow/eco.sh) | tee "$logs/6_rounds.log"

for ext in odb def v spef gds; do
    cp "$stage/7_eco.$ext" "$eco/7_eco.$ext"
done
echo "tim_mode: $eco/7_eco.odb"
