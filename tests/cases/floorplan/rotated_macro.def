VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2842560 1421280 ) ;
COMPONENTS 10 ;
    - u_diff_queue.u_queue.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2127840 1270080 ) N ;
    - u_prefix.u_buffer.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 11520 1270080 ) N ;
    - u_probe.g_bank\[0\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 11520 11340 ) FS ;
    - u_probe.g_bank\[1\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 11520 283500 ) FS ;
    - u_probe.g_bank\[2\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 11520 555660 ) FS ;
    - u_probe.g_bank\[3\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2414400 11340 ) FS ;
    - u_probe.g_bank\[4\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2414400 283500 ) FS ;
    - u_probe.g_bank\[5\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2414400 555660 ) FS ;
    - u_rls.u_bank_0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 804480 11340 ) FS ;
    - u_rls.u_bank_1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1440960 11340 ) N ;
END COMPONENTS
END DESIGN
