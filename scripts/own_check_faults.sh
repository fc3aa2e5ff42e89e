#!/usr/bin/env bash
# Cell mix and clock group checks on planted faults ([clock-tree database])
set -uo pipefail
database=$(realpath -m "${1:-$(dirname "$0")/../build/flow/4_cts.odb}")
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PROJECT_HOME=$PWD
out=build/own_faults
openroad=(openroad -threads 4 -no_init -exit)
passed=0
trap '[ $passed = 1 ] || echo "OWN_CHECK_FAULTS FAIL"' EXIT

if [ ! -s "$database" ]; then
    echo "own_check_faults: missing $database"
    exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.log "$out"/{slvt,hold,clock,lead}.odb
if ! [ "$database" -ef "$out/unmodified.odb" ] && ! cp "$database" "$out/unmodified.odb"; then
    exit 1
fi
echo "own_check_faults: $database"

failed=0
results=()

# Verdict of one check run, from its log and exit status
verdict() {
    local log=$1 status=$2 tag=$3
    if [ "$status" = 0 ] && grep -q "^${tag} PASS" "$log"; then
        echo PASS
    elif [ "$status" = 1 ] && grep -q "^${tag} FAIL" "$log"; then
        echo FAIL
    else
        echo "none (exit $status)"
    fi
}

run_check() {
    local check=$1 corner=$2 database=$3 log=$4
    SSF_DB=$database SSF_CORNER=$corner SSF_SPEF= "${openroad[@]}" scripts/$check.tcl > "$log" 2>&1
}

# Unmodified database
for run in cell_mix: clock_groups:SS clock_groups:FF; do
    check=${run%:*}
    corner=${run#*:}
    tag=${check^^}
    log=$out/unmodified_$check${corner:+_$corner}.log
    run_check $check "$corner" "$out/unmodified.odb" "$log"
    status=$?
    result=$(verdict "$log" $status $tag)
    grep -E "^$check: " "$log" | sed "s/^/  unmodified ${corner:+$corner }/"
    results+=("unmodified  check $check${corner:+ $corner}  verdict $result")
    if [[ $result == none* ]]; then
        failed=1
    fi
done

# Planted faults
# The clock fault looks for the skew message only, because the unmodified
# tree can already miss the insertion limit at the slow corner.
for entry in \
    "slvt|cell_mix||cell_mix: SLVT share over 28%" \
    "hold|cell_mix||cell_mix: hold buffers at 10% of cell area or more" \
    "clock|clock_groups|SS|clock_groups: flops skew" \
    "clock|clock_groups|FF|clock_groups: flops skew" \
    "lead|clock_groups|SS|clock_groups: macro lead"; do
    IFS='|' read -r fault check corner message <<< "$entry"
    tag=${check^^}
    faulty=$out/$fault.odb
    if [ ! -e "$faulty" ]; then
        SSF_DB=$out/unmodified.odb SSF_FAULT=$fault SSF_FAULT_DB=$faulty \
            "${openroad[@]}" scripts/own_check_faults.tcl > "$out/${fault}_plant.log" 2>&1
        planted=$?
        grep '^own_check_faults: ' "$out/${fault}_plant.log" | sed "s/^/  $fault /"
    fi
    seen=no
    result="none (fault not planted, exit $planted)"
    if [ $planted = 0 ] && [ -s "$faulty" ]; then
        log=$out/${fault}_$check${corner:+_$corner}.log
        run_check $check "$corner" "$faulty" "$log"
        status=$?
        result=$(verdict "$log" $status $tag)
        grep -E "^$check: " "$log" | sed "s/^/  $fault ${corner:+$corner }/"
        if [ "$result" = FAIL ] && grep -qF "$message" "$log"; then
            seen=yes
        fi
    fi
    results+=("fault $fault  check $check${corner:+ $corner}  verdict $result  expected \"$message\" seen $seen")
    if [ $seen = no ]; then
        failed=1
    fi
done

printf '%s\n' "${results[@]}"
if [ $failed = 1 ]; then
    exit 1
fi
passed=1
echo "OWN_CHECK_FAULTS PASS"
