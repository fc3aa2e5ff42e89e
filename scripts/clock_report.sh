#!/usr/bin/env bash
# Clock insertion and skew per sink group of the final block at SS and FF, for the hand-off views
set -euo pipefail
cd "$(dirname "$0")/.."

build=${FLOW_BUILD:-build/flow}
report=$build/views/ssf_clock.rpt
openroad=${OPENROAD:-openroad -threads 4 -no_init -exit}
export PROJECT_HOME=${PROJECT_HOME:-$PWD}
rm -f "$report"
mkdir -p "$build/logs"

# Measurement per corner
# The clock check exits 1 when a group misses its limit as well as when it
# can't measure, so its log decides here. Every group must have its row and
# the check its verdict, whichever that is.
header=""
rows=""
verdicts=""
for corner in SS:slow FF:fast; do
    code=${corner%:*}
    name=${corner#*:}
    log=$build/logs/clock_report_$name.log
    SSF_DB=$build/6_final.odb SSF_CORNER=$code SSF_SPEF=$build/views/ssf_$name.spef \
        $openroad scripts/clock_groups.tcl > "$log" 2>&1 || true
    found=$(grep -E "^$code +(flops|macros|divided|lead) " "$log" || true)
    if [ "$(grep -c . <<< "$found")" != 4 ] || grep -q '^clock_groups: no ' "$log" \
        || ! grep -qE '^CLOCK_GROUPS (PASS|FAIL)$' "$log"; then
        tail -20 "$log"
        echo "clock_report: no complete measurement at $code (log $log)"
        exit 1
    fi
    header=$(grep -m1 '^corner ' "$log")
    rows+="$found"$'\n'
    verdicts+=$(grep -E '^(clock_groups: |CLOCK_GROUPS )' "$log" | sed "s/^/$code /")$'\n'
done

{
    echo "# ssf clock arrival per sink group, measured on 6_final.odb with the extracted parasitics"
    echo "#"
    echo "# Groups: flops on core_clk, the clock pins of the SRAM macros, and the flops on the divided cfg_clk."
    echo "# Each sink counts at the mid-point of its early and late arrival under the 5% derates. Skew is the"
    echo "# spread of those mid-points, and insertion (latest_ps) is the latest late arrival. Times in ps."
    echo "# The lead row gives how far the SRAM clock pins' mean runs ahead of the flops' mean."
    echo "$header"
    printf '%s' "$rows"
    echo "#"
    echo "# Verdict of the clock check (make check-clock) on the same measurement"
    printf '%s' "$verdicts"
} > "$report"
cat "$report"
