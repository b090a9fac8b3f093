#!/usr/bin/env bash
# ============================================================================
# eco.sh                   Repair and incremental route rounds on 6_final
# ============================================================================

set -euo pipefail

build=build/ohp
logs=$build/logs
openroad="openroad -no_init -exit"
mkdir -p "$logs"

# Round 1 repairs against 6_final's extraction with a margin for the routing
# to come. Each later round repairs against the extraction of the round
# before, so only the new wires of its own few changes are estimated.
first_margin=${ECO_FIRST_MARGIN:-8}
later_margin=${ECO_LATER_MARGIN:-6}
rounds=${ECO_ROUNDS:-3}

session() {
    local log=$1
    shift
    echo "${log#$logs/}"
    if ! "$@" > "$log" 2>&1; then
        tail -n 30 "$log"
        exit 1
    fi
    if grep -E '^\[WARNING STA-[0-9]+\] .* not found' "$log"; then
        echo "eco: a constraint matched nothing, see $log"
        exit 1
    fi
}

database=$build/6_final.odb
parasitics=$build/6_final.spef
round=1
while true; do
    margin=$later_margin
    estimate=placement
    if [ "$round" -eq 1 ]; then
        margin=$first_margin
        estimate=global_routing
    fi

    # Repair, one mode a session
    input=$database
    nets=""
    for mode in func shift capture; do
        stem=$build/7_${round}_$mode
        spef=$parasitics
        if [ -n "$nets" ]; then
            python3 flow/spef_drop.py "$parasitics" "$nets" "$stem.spef"
            spef=$stem.spef
        fi
        session "$logs/7_${round}_$mode.log" env ECO_MODE=$mode ECO_HOLD_MARGIN=$margin ECO_ESTIMATE=$estimate \
            ECO_IN="$input" ECO_SPEF="$spef" ${nets:+ECO_NETS_IN="$nets"} \
            ECO_OUT="$stem.odb" ECO_NETS_OUT="$stem.nets" $openroad flow/eco_repair.tcl
        input=$stem.odb
        nets=$stem.nets
    done

    # Converged: the round found nothing to change in any mode
    if [ ! -s "$nets" ]; then
        echo "eco: round $round changed nothing, $database is final"
        break
    fi
    # Not converged: the last routed round stands, and sign-off judges it
    if [ "$round" -gt "$rounds" ]; then
        echo "eco: round $round would still change $(wc -l < "$nets") nets after $rounds routed rounds;" \
             "$database is final"
        break
    fi

    # Route the round's changes, with the nets that could stop the router on
    # a pin without an access point in its window. A route whose inputs are
    # byte for byte those of its last run is kept.
    stem=$build/7_${round}_route
    session "$logs/7_${round}_access.log" openroad -python -no_init flow/eco_access.py \
        "$input" "$nets" "$build/7_${round}_access.nets"
    grep '^eco_access: [0-9]' "$logs/7_${round}_access.log"
    key=$( (echo "ECO_ROUTE=${ECO_ROUTE:-incremental}"
            sha256sum "$input" "$nets" "$build/7_${round}_access.nets" flow/eco_route.tcl \
                      flow/setup.tcl flow/def2gds.py constraints/ohp_func.sdc constraints/ohp_common.sdc \
            | cut -d' ' -f1) | sha256sum | cut -d' ' -f1)
    if [ -f "$stem.key" ] && [ "$(cat "$stem.key")" = "$key" ] && \
       [ -f "$stem.odb" ] && [ -f "$stem.spef" ] && [ -f "$stem.gds" ]; then
        echo "7_${round}_route: inputs unchanged, $stem.odb kept"
    else
        rm -f "$stem.key"
        session "$logs/7_${round}_route.log" env ECO_IN="$input" ECO_NETS="$nets" \
            ECO_ACCESS="$build/7_${round}_access.nets" ECO_OUT="$stem" ECO_ROUTE="${ECO_ROUTE:-incremental}" \
            $openroad flow/eco_route.tcl
        echo "$key" > "$stem.key"
    fi
    grep '^ECO: ' "$logs/7_${round}_route.log"
    database=$stem.odb
    parasitics=$stem.spef
    round=$((round + 1))
done

if [ "$database" = "$build/6_final.odb" ]; then
    echo "eco: round 1 changed nothing; 6_final needs no ECO"
    stem=$build/6_final
else
    stem=${database%.odb}
fi
for ext in odb def v spef gds; do
    cp "$stem.$ext" "$build/7_eco.$ext"
done
echo "eco: 7_eco from ${stem#$build/}"
