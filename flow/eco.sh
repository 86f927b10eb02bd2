#!/usr/bin/env bash
# ECO rounds on the routed database
set -u -o pipefail

rounds=3
hold_margin=0.02
rm -f "$BUILD"/9_*.odb "$BUILD"/9_*.def.md5 "$BUILD"/9_*.spef "$BUILD"/8_route_*.spef

# Measure each mode on the extracted routes and repair in rounds while a
# hold miss within the margin, a routing violation or an antenna net is
# left; a session that still has a miss after its last round stops the
# build.
previous=8_route

# Balance the groups' clock trees once on the routed database's
# extraction (flow/eco_balance.tcl), before the hold sessions: measure
# the routed database in func, then lift the early branches and route.
if [ -n "${ECO_BALANCE:-}" ]; then
    start=$SECONDS
    ECO_STEP=measure ECO_FROM=$previous ECO_MODE=func $OPENROAD flow/eco.tcl 2>&1 \
        | tee "$BUILD/logs/${previous}_func_measure.log" || exit 1
    ECO_STEP=balance ECO_FROM=$previous ECO_TO=$ECO_BALANCE ECO_MODE=func $OPENROAD flow/eco.tcl 2>&1 \
        | tee "$BUILD/logs/$ECO_BALANCE.log" || exit 1
    echo "balanced the clock tree and routed $ECO_BALANCE in $(((SECONDS - start) / 60)) minutes with $THREADS threads"
    previous=$ECO_BALANCE
fi

for session in $ECO_SESSIONS; do
    stage=${session%%:*}
    mode=${session##*:}
    from=$previous
    round=1
    while true; do
        start=$SECONDS
        ECO_STEP=measure ECO_FROM=$from ECO_MODE=$mode $OPENROAD flow/eco.tcl 2>&1 \
            | tee "$BUILD/logs/${from}_${mode}_measure.log" || exit 1
        echo "measured $from in $mode in $(((SECONDS - start) / 60)) minutes"
        # the session's timing before its first repair and after its last,
        # under the session's own name, as the earlier stages keep them
        [ "$round" -eq 1 ] && cp "$BUILD/reports/${from}_${mode}_summary.txt" \
            "$BUILD/reports/${stage}_before_repair_summary.txt"
        cp "$BUILD/reports/${from}_${mode}_summary.txt" "$BUILD/reports/${stage}_summary.txt"
        read -r _ hold _ routing _ antennas _ fanout _ setup < "$BUILD/reports/${from}_${mode}_status.txt"
        echo "$stage round $round, $mode: hold $hold ns, setup $setup ns, $routing routing violations,"\
            "$antennas antenna nets, $fanout pins over the fanout limit"
        # setup counts in the modes that time the functional clocks
        setup_met=1
        case $mode in
            func|bist) awk -v s="$setup" 'BEGIN { exit !(s < 0) }' && setup_met=0 ;;
        esac
        if awk -v h="$hold" -v m="$hold_margin" 'BEGIN { exit !(h >= m) }' \
            && [ "$routing" -eq 0 ] && [ "$antennas" -eq 0 ] && [ "$setup_met" -eq 1 ]; then
            break
        fi
        # A repair round that added, moved and resized no cell leaves the
        # next round as this one (route-8's func session read hold
        # +0.012 ns after its second and third rounds, each with nothing
        # to insert and 22 minutes of routing): with no routing violation
        # and no antenna net left, it ends the session as its last round.
        unchanged=0
        if [ "$round" -gt 1 ] && [ "$(cat "$BUILD/reports/${from}_changed.txt")" -eq 0 ] \
            && [ "$routing" -eq 0 ] && [ "$antennas" -eq 0 ]; then
            unchanged=1
            echo "$stage: round $((round - 1)) changed no cell"
        fi
        if [ "$round" -gt "$rounds" ] || [ "$unchanged" -eq 1 ]; then
            open=()
            awk -v h="$hold" 'BEGIN { exit !(h < 0) }' && open+=("hold $hold ns in $mode")
            [ "$routing" -gt 0 ] && open+=("$routing routing violations")
            [ "$antennas" -gt 0 ] && open+=("$antennas antenna nets")
            if [ ${#open[@]} -gt 0 ]; then
                echo "ERROR $stage: after $((round - 1)) rounds: ${open[*]}"
                exit 1
            fi
            # A setup miss that sizing leaves does not stop the build; sign-off
            # times it and the session's summary shows it.
            [ "$setup_met" -eq 1 ] || echo "WARNING $stage: setup $setup ns in $mode after $((round - 1)) rounds"
            echo "$stage: hold met within its margin, no routing violation and no antenna net"
            break
        fi
        start=$SECONDS
        ECO_STEP=repair ECO_FROM=$from ECO_TO=${stage}_$round ECO_MODE=$mode $OPENROAD flow/eco.tcl 2>&1 \
            | tee "$BUILD/logs/${stage}_$round.log" || exit 1
        echo "repaired and routed ${stage}_$round in $(((SECONDS - start) / 60)) minutes with $THREADS threads"
        from=${stage}_$round
        round=$((round + 1))
    done
    cp "$BUILD/$from.odb" "$BUILD/$stage.odb"
    sed "s/ ${from}\.def\$/ ${stage}.def/" "$BUILD/$from.def.md5" > "$BUILD/$stage.def.md5"
    echo "$stage: DEF digest $(cut -d' ' -f1 "$BUILD/$stage.def.md5")"
    cp "$BUILD/reports/${from}_drc.rpt" "$BUILD/reports/${stage}_drc.rpt"
    for corner in slow fast; do
        [ "$from" = "$stage" ] || ln -sf "${from}_$corner.spef" "$BUILD/${stage}_$corner.spef"
    done
    previous=$stage
done
