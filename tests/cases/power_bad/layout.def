VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpn_merge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 5000 ) ;
COMPONENTS 9 ;
    - u_valid INVx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_capture0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_capture1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - u_capture2 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - u_capture3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - u_capture4 DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 2160 ) N ;
    - u_capture5 DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - u_capture6 DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - u_capture7 DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1000 ) N ;
    - feat_tvalid + NET feat_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3000 ) N ;
END PINS
NETS 11 ;
    - feat_tvalid ( PIN feat_tvalid ) ( u_valid A ) + USE SIGNAL ;
    - valid_n ( u_valid Y ) ( u_capture0 D ) ( u_capture1 D ) ( u_capture2 D ) ( u_capture3 D ) ( u_capture4 D ) ( u_capture5 D ) ( u_capture6 D ) ( u_capture7 D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_capture0 CLK ) ( u_capture1 CLK ) ( u_capture2 CLK ) ( u_capture3 CLK ) ( u_capture4 CLK ) ( u_capture5 CLK ) ( u_capture6 CLK ) ( u_capture7 CLK ) + USE SIGNAL ;
    - captured0 ( u_capture0 QN ) + USE SIGNAL ;
    - captured1 ( u_capture1 QN ) + USE SIGNAL ;
    - captured2 ( u_capture2 QN ) + USE SIGNAL ;
    - captured3 ( u_capture3 QN ) + USE SIGNAL ;
    - captured4 ( u_capture4 QN ) + USE SIGNAL ;
    - captured5 ( u_capture5 QN ) + USE SIGNAL ;
    - captured6 ( u_capture6 QN ) + USE SIGNAL ;
    - captured7 ( u_capture7 QN ) + USE SIGNAL ;
END NETS
END DESIGN
