#!/usr/bin/env bash
# Stage digests of two builds
set -u -o pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 BUILD_A BUILD_B (flow folders holding the stages' .def.md5 files)"
    exit 2
fi
first=$1
second=$2
stages=(synth 2_floorplan 3_scan 4_pdn 5_1_gplace 5_place 6_1_cts 6_2_func 6_3_shift 6_4_capture 6_cts
    7_0_balance 7_1_grt 7_2_shift 7_3_capture 7_4_func 7_grt 8_route 9_0_skew 9_1_func 9_2_bist 9_3_shift 9_4_capture 9_eco
    final)

# read a stage's digest, the netlist's for synthesis
digest() {
    if [ "$2" = synth ]; then
        [ -f "$1/synth.v" ] && md5sum < "$1/synth.v" | cut -d' ' -f1
    else
        [ -f "$1/$2.def.md5" ] && cut -d' ' -f1 "$1/$2.def.md5"
    fi
}

# compare stage by stage
differ=""
missing=0
printf '%-12s %-32s %-32s %s\n' stage "$first" "$second" verdict
for stage in "${stages[@]}"; do
    a=$(digest "$first" "$stage" || true)
    b=$(digest "$second" "$stage" || true)
    if [ -z "$a" ] && [ -z "$b" ]; then
        continue
    fi
    if [ -z "$a" ] || [ -z "$b" ]; then
        verdict=missing
        missing=$((missing + 1))
    elif [ "$a" = "$b" ]; then
        verdict=same
    else
        verdict=differs
        [ -n "$differ" ] || differ=$stage
    fi
    printf '%-12s %-32s %-32s %s\n' "$stage" "${a:--}" "${b:--}" "$verdict"
done

if [ -n "$differ" ]; then
    echo "FAIL compare-builds: the first stage that differs is $differ"
    exit 1
fi
if [ "$missing" -gt 0 ]; then
    echo "FAIL compare-builds: $missing stages are in one build only"
    exit 1
fi
echo "PASS compare-builds: every stage that both builds hold has the same DEF"
