#!/bin/sh
# ===========================================================================
# run.sh  -  engine unit testbench at 8, 12 and 16 taps
# ===========================================================================

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/engine}
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
TAP_COUNTS=${TAP_COUNTS:-"8 12 16"}

mkdir -p "$BUILD"
cd "$ROOT" || exit 1
status=0

for taps in $TAP_COUNTS; do

    # build
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
            +define+FUNCTIONAL -GTAPS="$taps" --top-module tb_engine -Mdir "$BUILD/obj_n$taps" \
            tests/engine/tb_engine.sv \
            rtl/icf_rls.v rtl/icf_rls_seq.v rtl/icf_cmac.v rtl/icf_recip.v \
            rtl/icf_clock_gate.v rtl/icf_sram_1p_256x48.v \
            "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
            "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            -v "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
            -v "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$BUILD/build_n$taps.log" 2>&1; then
        echo "== $taps taps: build failed, see $BUILD/build_n$taps.log"
        status=1
        continue
    fi

    # runs: the model's trace with a wait between sources, the same trace
    # with sources back to back for the update interval, source choice, and
    # the reciprocal unit alone
    for mode in trace back_to_back sources recip; do
        log="$BUILD/run_n${taps}_$mode.log"
        "$BUILD/obj_n$taps/Vtb_engine" "+$mode" > "$log" 2>&1
        echo "== $taps taps, $mode"
        grep -E "^(ERROR|SCHEDULE|UPDATE_CYCLES|taps|source test|reciprocal test|BENCH)" "$log" | head -30
        grep -q "^BENCH PASS" "$log" || status=1
    done
done

exit $status
