# ===========================================================================
# m8_macros.mk  -  SRAM masters of the eight-macro derivative
# ===========================================================================

M8_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist \
            RM_IHPSG13_1P_1024x32_c2_bm_bist \
            RM_IHPSG13_1P_512x32_c2_bm_bist \
            RM_IHPSG13_1P_256x32_c2_bm_bist
