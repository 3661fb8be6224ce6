#!/usr/bin/env bash
# ===========================================================================
# run_bench.sh  -  build the top-level testbench and run every entry
# ===========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD:-build/tb}
threads=${THREADS:-4}
period=$(jq -r '.clocks[0].period_ns' design.json)
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

mapfile -t rtl < <(jq -r '.files[]' design.json)
mapfile -t bench < <(jq -r '.bench.files[]' design.json)

models=()
for macro in $(jq -r '.macros[]' design.json); do
    models+=("$sram/$macro.v")
done
models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# kit cells instantiated in the RTL (the clock gate)
if grep -q 'sg13g2_' "${rtl[@]}"; then
    models+=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
fi

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

mkdir -p "$build/logs"
start=$(date +%s.%N)
verilator --binary --timing -j "$threads" \
    --top-module "$(jq -r '.bench.top' design.json)" \
    --timescale "$(jq -r '.bench.timescale' design.json)" \
    -DFUNCTIONAL -Itb -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" -o icf_tb \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/logs/build.log" 2>&1 || {
    tail -30 "$build/logs/build.log"
    echo "build failed, see $build/logs/build.log"
    exit 1
}
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

failed=0
total=0
while IFS= read -r entry; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$build/logs/${name//[=,]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/icf_tb" $entry "+period_ns=$period" > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)

    # the simulator's own report follows the bench's last line
    last=$(grep -v '^- ' "$log" | tail -1)
    if [[ "$last" == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        verdict=pass
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ' ' -)
    printf '%-24s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
    if [[ $verdict == FAIL ]]; then
        grep -m 3 -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /' || true
    fi
done < <(jq -r '.bench.plusargs[]' design.json)

printf 'runs %.1f s, %d failed\n' "$total" "$failed"
[[ $failed -eq 0 ]]
