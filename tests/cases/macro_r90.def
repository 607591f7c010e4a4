VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grodno ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2460960 2460780 ) ;
ROW ROW_1_2 CoreSite 1149600 366660 FS DO 728 BY 1 STEP 480 0 ;
ROW ROW_2_2 CoreSite 1149600 370440 N DO 728 BY 1 STEP 480 0 ;
ROW ROW_458_2 CoreSite 1323840 2094120 N DO 73 BY 1 STEP 480 0 ;
ROW ROW_458_3 CoreSite 1780320 2094120 N DO 662 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_core.u_front.u_lb0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 362880 362880 ) W ;
    - u_core.u_front.u_lb1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 362880 752220 ) N ;
    - u_core.u_front.u_ma0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 362880 963900 ) FS ;
    - u_core.u_front.u_ma1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 362880 1353240 ) N ;
    - u_core.u_front.u_mt.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1187040 752220 ) N ;
    - u_core.u_plot_queue.u_pf.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 904800 1905120 ) N ;
    - u_core.u_report_queue.u_rf.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1361280 1905120 ) N ;
    - u_core.u_track.u_tt0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1501440 362880 ) FS ;
    - u_core.u_track.u_tt1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1501440 820260 ) N ;
END COMPONENTS
END DESIGN
