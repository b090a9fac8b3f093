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

# The base's repair and route scripts, views and own checks run unchanged in
# a work folder whose build/ohp holds the patched databases and 7_eco, and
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

# One repair session a mode, as in flow/eco.sh, at the 6 ps that release
# 1.1's last round held. Nets changed earlier are estimated from their
# placement, as in the base's later rounds: on this database, routed by an
# ECO, repair_design stopped on a net whose global route reached one of its
# pins (RSZ-0074). Every other net keeps its extraction.
repair_modes() {
    local stem=$1 spef=$2
    input=$3
    nets=$4
    for mode in func shift capture; do
        if [ -n "$nets" ]; then
            python3 flow/spef_drop.py "$spef" "$nets" "$stage/${stem}_$mode.spef" > /dev/null
        else
            cp "$spef" "$stage/${stem}_$mode.spef"
        fi
        session "$logs/${stem}_$mode.log" bash -c "cd $work && ECO_MODE=$mode ECO_HOLD_MARGIN=6 ECO_ESTIMATE=placement \
            ECO_IN=$input ECO_SPEF=$stage/${stem}_$mode.spef ${nets:+ECO_NETS_IN=$nets} \
            ECO_OUT=$stage/${stem}_$mode.odb ECO_NETS_OUT=$stage/${stem}_$mode.nets $openroad flow/eco_repair.tcl"
        grep '^ECO: .*cells new' "$logs/${stem}_$mode.log"
        input=$stage/${stem}_$mode.odb
        nets=$stage/${stem}_$mode.nets
    done
}

# Of the nets whose wiring meets a pin away from its access points, only
# those on the cells of the changed nets are taken up, so that the route
# leaves the rest of the block as it is
route_changes() {
    local stem=$1 input=$2 nets=$3
    session "$logs/${stem}_access.log" bash -c "cd $work && openroad -python -no_init flow/eco_access.py \
        $input $nets $stage/${stem}_access_all.nets"
    session "$logs/${stem}_neighbours.log" openroad -python -no_init flow/eco_neighbours.py \
        "$input" "$nets" "$stage/${stem}_neighbours.nets"
    grep -F -x -f "$stage/${stem}_neighbours.nets" "$stage/${stem}_access_all.nets" > "$stage/${stem}_access.nets" || true
    echo "tim_mode: $(wc -l < "$stage/${stem}_access.nets") of $(wc -l < "$stage/${stem}_access_all.nets") nets off their access points lie on the changed cells"
    session "$logs/${stem}_route.log" bash -c "cd $work && ECO_IN=$input ECO_NETS=$nets ECO_ACCESS=$stage/${stem}_access.nets \
        ECO_OUT=$stage/${stem}_route ECO_ROUTE=incremental $openroad flow/eco_route.tcl"
    grep '^ECO: ' "$logs/${stem}_route.log"
}

# Repair of the patch's paths before its route, with the new and rewired
# nets estimated
repair_modes tim_mode_repair "$base/7_eco.spef" "$stage/tim_mode_placed.odb" "$stage/tim_mode_placed.rewired"
sort -u "$nets" "$stage/tim_mode_placed.nets" > "$stage/tim_mode_route.nets"
route_changes tim_mode "$input" "$stage/tim_mode_route.nets"

# Rounds of release 1.1's ECO on the routed patch. flow/eco.sh cannot run
# here: its first round estimates from the global route, and on this
# database repair_design stopped on RSZ-0074 (run tim-mode-07). The rounds
# therefore run as its later rounds do, with the same scripts, until one
# changes nothing, three routed rounds at most.
database=$stage/tim_mode_route.odb
parasitics=$stage/tim_mode_route.spef
for round in 1 2 3 4; do
    repair_modes "7_${round}" "$parasitics" "$database" ""
    if [ ! -s "$nets" ]; then
        echo "tim_mode: round $round changed nothing, ${database#$stage/} is final"
        break
    fi
    if [ "$round" -eq 4 ]; then
        echo "tim_mode: round 4 would still change $(wc -l < "$nets") nets; ${database#$stage/} is final"
        break
    fi
    route_changes "7_${round}" "$input" "$nets"
    database=$stage/7_${round}_route.odb
    parasitics=$stage/7_${round}_route.spef
done
stem=${database%.odb}
for ext in odb def v spef gds; do
    cp "$stem.$ext" "$stage/7_eco.$ext"
done

for ext in odb def v spef gds; do
    cp "$stage/7_eco.$ext" "$eco/7_eco.$ext"
done
echo "tim_mode: $eco/7_eco.odb"
