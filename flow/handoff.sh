#!/usr/bin/env bash
# Hand-off sessions of make handoff. Each corner's sessions run in order
# (its functional session extracts and the other modes read its
# parasitics), the three corners side by side. Then each corner and
# modelled mode gets its model, block and fit sessions in order, the nine
# side by side. Every session is a process of its own with one corner
# loaded, and its log is $LOGS/handoff_*.log.
set -u -o pipefail

logs=$LOGS

# run the given sessions in order; $1 names the group in messages
sessions() {
    local group=$1
    shift
    local session
    for session in "$@"; do
        local corner mode step log
        IFS=: read -r step corner mode <<< "$session"
        if [ "$step" = views ]; then
            log=$logs/handoff_${corner}_$mode.log
            script=flow/handoff.tcl
        else
            log=$logs/handoff_${step}_${corner}_$mode.log
            script=flow/handoff_$step.tcl
        fi
        if ! HANDOFF_CORNER=$corner HANDOFF_MODE=$mode $OPENROAD $script > "$log" 2>&1; then
            echo "FAIL hand-off session $step $corner $mode: see $log"
            tail -5 "$log"
            return 1
        fi
        echo "hand-off session $step $corner $mode done ($group)"
    done
}

# start the groups side by side and wait for all; fail if any failed
together() {
    local pids=() status=0 pid
    for group in "$@"; do
        eval "sessions $group" &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
    return $status
}

groups=()
for corner in $HANDOFF_CORNERS; do
    list="$corner"
    for mode in $HANDOFF_MODES; do
        list+=" views:$corner:$mode"
    done
    groups+=("$list")
done
together "${groups[@]}" || exit 1

tclsh scripts/handoff_sdc.tcl constraints "$HANDOFF/work" "$HANDOFF" "$HANDOFF_MODEL_MODES" || exit 1

groups=()
for corner in $HANDOFF_CORNERS; do
    for mode in $HANDOFF_MODEL_MODES; do
        groups+=("${corner}_$mode model:$corner:$mode block:$corner:$mode fit:$corner:$mode")
    done
done
together "${groups[@]}" || exit 1
echo "hand-off views written to $HANDOFF"
