#!/usr/bin/env bash
# Scan flush through all 16 chains in Icarus ([--negative] [netlist or placed database] [chain list])
set -euo pipefail
trap 'echo "SCAN_FLUSH FAIL"' ERR
cd "$(dirname "$0")/.."

negative=0
if [ "${1:-}" = "--negative" ]; then
    negative=1
    shift
fi
netlist=${1:-${SCAN_FLUSH_NETLIST:-build/flow/views/ssf.v}}
chain_list=${2:-${SCAN_FLUSH_CHAINS:-build/flow/scan_chains.txt}}
out=build/scan_flush/run
if [ $negative = 1 ]; then
    out=build/scan_flush/negative
fi
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"

for file in "$netlist" "$chain_list" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
    if [ ! -s "$file" ]; then
        echo "scan_flush: missing $file"
        echo "SCAN_FLUSH FAIL"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out"
echo "scan_flush: $netlist with $chain_list"

# Netlist of a database
if [[ "$netlist" == *.odb ]]; then
    SCAN_FLUSH_ODB="$netlist" SCAN_FLUSH_VERILOG="$out/netlist.v" \
        openroad -no_init -exit -threads 4 scripts/scan_flush_netlist.tcl > "$out/netlist.log" 2>&1 \
        || { tail -5 "$out/netlist.log"; echo "SCAN_FLUSH FAIL"; exit 1; }
    netlist="$out/netlist.v"
fi

# Run-time copies
# The kit models only the RVT cells, so the LVT and SLVT names are mapped to
# them. Physical-only cells have no model and are dropped.
sed -E -e 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' \
    -e '/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);/d' "$netlist" > "$out/ssf.v"

# With zero-delay cells a flop behind a longer clock path (a clock gate or the
# clock tree) can take its neighbour's new value in the same edge, so every
# flop output gets 50 ps. The gates that only feed timing checks are left out,
# which saves about 40% of the run time.
sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.05) (\2, /' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    | awk '/Additional timing gates/ { skip = 1 } /^[ \t]*specify/ { skip = 0 } !(skip && /^[ \t]*(and|or|not|buf)[ \t]*\(/)' > "$out/seq.v"

# Chain list and trace
trace=0
swap=()
if [ $negative = 1 ]; then
    swap=(--swap 3 500 --swap-out "$out/ssf_bad.v")
fi
python3 scripts/scan_flush_chains.py "$out/ssf.v" "$chain_list" "${swap[@]}" \
    --chains-out "$out/scan_flush_chains.vh" --ports-out "$out/scan_flush_ports.vh" \
    | tee "$out/trace.log" || trace=1
if [ $negative = 1 ] && [ -s "$out/ssf_bad.v" ]; then
    mv "$out/ssf_bad.v" "$out/ssf.v"
fi
if [ ! -s "$out/scan_flush_chains.vh" ]; then
    echo "SCAN_FLUSH FAIL"
    exit 1
fi

# Simulation
iverilog -g2005 -o "$out/sim" -s scan_flush_tb -I "$out" scripts/scan_flush_tb.v "$out/ssf.v" "$out/seq.v" \
    "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells/empty.v" macros/*.v \
    > "$out/compile.log" 2>&1 || { grep -v sorry "$out/compile.log" | head -20; echo "SCAN_FLUSH FAIL"; exit 1; }

# Four groups of four chains run side by side
runs=()
for group in 0 1 2 3; do
    vvp -n "$out/sim" +group=$group > "$out/group$group.log" 2>&1 &
    runs+=($!)
done
for run in "${runs[@]}"; do
    wait "$run" || true
done
{
    grep -h '^chain ' "$out"/group?.log | sort -n -k2
    grep -h -e '^list ' -e '^longest ' "$out"/group?.log | sort -u || true
} | tee "$out/sim.log"

passed=$(grep -c '^chain .* PASS$' "$out/sim.log" || true)
groups=$(cat "$out"/group?.log | grep -c '^SCAN_FLUSH PASS$' || true)
result=0
if [ $trace != 0 ] || [ "$passed" != 16 ] || [ "$groups" != 4 ]; then
    result=1
fi

# The negative run passes when the broken chain, and only that one, fails
if [ $negative = 1 ]; then
    if [ $result = 1 ] && [ "$passed" = 15 ] && grep -q '^chain  3 .* FAIL$' "$out/sim.log"; then
        echo "SCAN_FLUSH NEGATIVE PASS (chain 3 fault found)"
        exit 0
    fi
    echo "SCAN_FLUSH NEGATIVE FAIL (chain 3 fault not found)"
    exit 1
fi

if [ $result != 0 ]; then
    echo "scan_flush: $passed of 16 chains pass, trace status $trace"
    echo "SCAN_FLUSH FAIL"
    exit 1
fi
echo "SCAN_FLUSH PASS"
