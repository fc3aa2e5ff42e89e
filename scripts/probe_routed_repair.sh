#!/usr/bin/env bash
# Probe of the tool behind the ECO stage's order of steps
# repair_timing takes a block whose every net has wires as routed and then
# rebuffers on the global router's routes, which an ECO session that has
# not run the global router does not have. This probe routes the flow's
# example design gcd (about two minutes) and runs the ECO's setup repair on
# it twice (scripts/probe_routed_repair.tcl): with the wires kept, where the
# tool is expected to crash, and with the wires removed first, where repair
# is expected to finish. It passes only when both happen as expected.
# Usage: scripts/probe_routed_repair.sh [work folder]
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=$(realpath -m "${1:-build/probe_routed_repair}")
rm -rf "$work"
mkdir -p "$work"
config=$FLOW_HOME/designs/asap7/gcd/config.mk
orfs() {
  make -C "$FLOW_HOME" DESIGN_CONFIG="$config" WORK_HOME="$work" NUM_CORES=2 "$@"
}
if ! orfs route > "$work/route.log" 2>&1; then
  tail -20 "$work/route.log"
  echo "probe_routed_repair: FAIL, gcd did not route"
  exit 1
fi
status=0
for mode in keep remove; do
  PROBE_MODE=$mode PROBE_DIR=$work timeout 900 make -C "$FLOW_HOME" DESIGN_CONFIG="$config" WORK_HOME="$work" \
    NUM_CORES=2 run RUN_SCRIPT="$PWD/scripts/probe_routed_repair.tcl" RUN_LOG_NAME_STEM=probe_$mode \
    > "$work/probe_$mode.log" 2>&1
  rc=$?
  routed=$(sed -n 's/^probe: design_is_routed //p' "$work/probe_$mode.log")
  crashed=no
  grep -q '^Signal 11 received' "$work/probe_$mode.log" && crashed=yes
  done_line=no
  grep -q '^probe: repair done' "$work/probe_$mode.log" && done_line=yes
  frame=$(grep -m1 -o 'grt::GlobalRouter::[A-Za-z]*' "$work/probe_$mode.log")
  echo "probe_routed_repair: $mode: design_is_routed ${routed:-missing}, exit $rc, crashed $crashed${frame:+ in $frame}, repair finished $done_line"
  case $mode in
    keep) [ "$routed" = 1 ] && [ "$crashed" = yes ] || status=1 ;;
    remove) [ "$routed" = 0 ] && [ "$rc" = 0 ] && [ "$done_line" = yes ] && [ "$crashed" = no ] || status=1 ;;
  esac
done
if [ $status = 0 ]; then
  echo "probe_routed_repair: PASS (crash with wires kept, repair finished with wires removed)"
else
  echo "probe_routed_repair: FAIL (not as expected, logs in $work)"
fi
exit $status
