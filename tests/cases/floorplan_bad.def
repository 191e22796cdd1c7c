VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vshader ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 984060 FS DO 3000 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - bank_x RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - bank_y RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 231110 ) N ;
    - bank_z RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 800000 11340 ) S ;
    - stray sg13g2_inv_1 + PLACED ( 696000 100000 ) N ;
    - plain sg13g2_dfrbpq_1 + PLACED ( 1200000 600000 ) N ;
END COMPONENTS
PINS 3 ;
    - attr_valid + NET attr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1499640 500000 ) N ;
    - vary_ready + NET vary_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1499640 520000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 360 ) N ;
END PINS
NETS 3 ;
    - attr_valid ( PIN attr_valid ) ;
    - vary_ready ( PIN vary_ready ) ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
