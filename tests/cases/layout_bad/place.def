VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 194886 122580 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_END asap7sc7p5t 1080 121230 N DO 3569 BY 1 STEP 54 0 ;
ROW ROW_RIGHT asap7sc7p5t 193752 1080 N DO 1 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_lat_in.u_macro fakeram_256x128 + FIXED ( 19080 4000 ) E ;
    - scan_flop SDFHx1_ASAP7_75t_L + PLACED ( 22000 5000 ) N ;
END COMPONENTS
PINS 1 ;
    - feat_tvalid + NET feat_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 194874 60000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M5 120 + SHAPE STRIPE ( 10000 1080 ) ( 10000 121500 ) + USE POWER ;
END SPECIALNETS
NETS 1 ;
    - feat_tvalid ( PIN feat_tvalid ) ( scan_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
