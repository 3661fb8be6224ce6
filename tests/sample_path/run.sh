#!/bin/sh
# ===========================================================================
# run.sh  -  build and run the sample path unit benches
# ===========================================================================
#
# Usage: tests/sample_path/run.sh [bench ...]   (from the repository root)

set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/sample}
THREADS=${THREADS:-4}
MACROS=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

RTL=$ROOT/rtl
SRAMS="$RTL/icf_sram_2p_256x32.v $RTL/icf_sram_1p_512x32.v
       $MACROS/RM_IHPSG13_2P_256x32_c2_bm_bist.v $MACROS/RM_IHPSG13_1P_512x32_c2_bm_bist.v
       $MACROS/RM_IHPSG13_1P_core_behavioral_bm_bist.v $MACROS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Bench sources
files_predictor="$RTL/icf_ingress.v $RTL/icf_predictor.v $RTL/icf_pred_lane.v"
files_prefix="$RTL/icf_prefix.v $RTL/icf_diff_queue.v $SRAMS"
files_probe="$RTL/icf_probe.v $RTL/icf_clock_gate.v $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v $SRAMS"
files_top="$RTL/*.v $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v
           $MACROS/RM_IHPSG13_2P_256x32_c2_bm_bist.v $MACROS/RM_IHPSG13_1P_512x32_c2_bm_bist.v
           $MACROS/RM_IHPSG13_1P_256x48_c2_bm_bist.v
           $MACROS/RM_IHPSG13_1P_core_behavioral_bm_bist.v $MACROS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Runs: bench name, parameter, plusargs
RUNS="
predictor 12 +seed=1
predictor 12 +seed=2 +full_rate=1 +samples=2000
predictor 12 +seed=3 +valid_pct=60 +ready_pct=70
predictor 12 +seed=4 +valid_pct=100 +ready_pct=40
predictor 12 +seed=8 +valid_pct=25 +ready_pct=50
predictor 8 +seed=5 +valid_pct=80 +ready_pct=80
predictor 16 +seed=6 +valid_pct=90 +ready_pct=60
predictor 16 +seed=7 +full_rate=1 +samples=2000
prefix 12 +seed=1
prefix 8 +seed=2
probe 12 +seed=1
probe 16 +seed=2
top 12 +seed=1
top 12 +seed=2 +train=1
"

SELECT=${*:-predictor prefix probe top}
status=0
mkdir -p "$BUILD"

echo "$RUNS" | while read -r bench taps args; do
    [ -n "$bench" ] || continue
    case " $SELECT " in *" $bench "*) ;; *) continue ;; esac
    dir=$BUILD/$bench-n$taps
    if [ ! -x "$dir/tb_$bench" ]; then
        eval files=\$files_$bench
        verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
            -DFUNCTIONAL --top-module "tb_$bench" -GTAPS="$taps" \
            --Mdir "$dir" -o "tb_$bench" \
            "$ROOT/tests/sample_path/tb_$bench.sv" $files > "$dir.build.log" 2>&1 \
            || { echo "BUILD FAIL $bench n$taps (see $dir.build.log)"; exit 1; }
    fi
    log=$dir/run$(echo "$args" | tr -d '+' | tr ' =' '-_').log
    "$dir/tb_$bench" $args > "$log" 2>&1 || true
    result=$(grep -E "^(PASS|FAIL)" "$log" | tail -1)
    echo "${result:-FAIL no verdict} n$taps $args"
    case "$result" in PASS*) ;; *) exit 1 ;; esac
done || status=1

exit $status
