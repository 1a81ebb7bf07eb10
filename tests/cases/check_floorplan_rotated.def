# Bad input for scripts/check_floorplan.py: u_coef1 turned R90 (E), which
# leaves its Metal4 supply pins east-west.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fmd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 800000 ) ;
COMPONENTS 2 ;
    - u_poly.u_coef0.g_256x16.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 10080 661500 ) N + HALO 10000 10000 10000 10000 ;
    - u_poly.u_coef1.g_256x16.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 500160 548100 ) E + HALO 10000 10000 10000 10000 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
