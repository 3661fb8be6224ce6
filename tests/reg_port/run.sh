#!/bin/sh
# ===========================================================================
# run.sh  -  build and run the register port and SRAM benches
# ===========================================================================
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
bench=${BENCH:-$root/tests/reg_port}
build=${BUILD:-$root/build/regs}
seeds=${SEEDS:-"1 2 3"}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# Register port
verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-ZERODLY \
    --top-module reg_port_tb -Mdir "$build/reg_port" \
    "$bench/reg_port_tb.sv" \
    "$rtl/icf_sync.v" "$rtl/icf_reset_sync.v" \
    "$rtl/icf_reg_port.v" "$rtl/icf_regs.v" "$rtl/icf_clock_gate.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$build/reg_port.build.log" 2>&1 ||
    { echo "reg_port: build failed, see $build/reg_port.build.log"; exit 1; }

status=0
for seed in $seeds; do
    "$build/reg_port/Vreg_port_tb" +seed=$seed > "$build/reg_port.seed$seed.log" 2>&1 || true
    grep -q '^BENCH PASS' "$build/reg_port.seed$seed.log" || status=1
    echo "reg_port seed $seed: $(grep -E '^BENCH (PASS|FAIL)' "$build/reg_port.seed$seed.log" || echo 'no verdict')"
done

# SRAM wrappers
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -DFUNCTIONAL \
    --top-module sram_tb -Mdir "$build/sram" \
    "$bench/sram_tb.sv" \
    "$rtl/icf_sram_1p_256x48.v" "$rtl/icf_sram_1p_512x32.v" "$rtl/icf_sram_2p_256x32.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$build/sram.build.log" 2>&1 ||
    { echo "sram: build failed, see $build/sram.build.log"; exit 1; }
"$build/sram/Vsram_tb" > "$build/sram.log" 2>&1 || true
grep -q '^SRAM PASS' "$build/sram.log" || status=1
echo "sram: $(grep -E '^SRAM (PASS|FAIL)' "$build/sram.log" || echo 'no verdict')"

exit $status
