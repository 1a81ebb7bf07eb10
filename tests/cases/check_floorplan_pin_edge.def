# Bad input for scripts/check_floorplan.py: fe_valid on the east edge, while
# the front end belongs on the west edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fmd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 800000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 30000 360 ) N ;
    - fe_valid + NET fe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1199640 400000 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -390000 ) ( 2000 390000 )
        + FIXED ( 300000 400000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -390000 ) ( 2000 390000 )
        + FIXED ( 375600 400000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
