VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fanout_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 31 ;
    - u_smooth.window_copy_reg SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - load_0 AND2x2_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - load_1 AND2x2_ASAP7_75t_L + PLACED ( 1680 2160 ) N ;
    - load_2 AND2x2_ASAP7_75t_L + PLACED ( 2280 2160 ) N ;
    - load_3 AND2x2_ASAP7_75t_L + PLACED ( 2880 2160 ) N ;
    - load_4 AND2x2_ASAP7_75t_L + PLACED ( 3480 2160 ) N ;
    - load_5 AND2x2_ASAP7_75t_L + PLACED ( 4080 2160 ) N ;
    - load_6 AND2x2_ASAP7_75t_L + PLACED ( 4680 2160 ) N ;
    - load_7 AND2x2_ASAP7_75t_L + PLACED ( 5280 2160 ) N ;
    - load_8 AND2x2_ASAP7_75t_L + PLACED ( 5880 2160 ) N ;
    - load_9 AND2x2_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - load_10 AND2x2_ASAP7_75t_L + PLACED ( 7080 2160 ) N ;
    - load_11 AND2x2_ASAP7_75t_L + PLACED ( 7680 2160 ) N ;
    - load_12 AND2x2_ASAP7_75t_L + PLACED ( 8280 2160 ) N ;
    - load_13 AND2x2_ASAP7_75t_L + PLACED ( 8880 2160 ) N ;
    - load_14 AND2x2_ASAP7_75t_L + PLACED ( 9480 2160 ) N ;
    - load_15 AND2x2_ASAP7_75t_L + PLACED ( 10080 2160 ) N ;
    - load_16 AND2x2_ASAP7_75t_L + PLACED ( 10680 2160 ) N ;
    - load_17 AND2x2_ASAP7_75t_L + PLACED ( 11280 2160 ) N ;
    - load_18 AND2x2_ASAP7_75t_L + PLACED ( 11880 2160 ) N ;
    - load_19 AND2x2_ASAP7_75t_L + PLACED ( 12480 2160 ) N ;
    - load_20 AND2x2_ASAP7_75t_L + PLACED ( 13080 2160 ) N ;
    - load_21 AND2x2_ASAP7_75t_L + PLACED ( 13680 2160 ) N ;
    - load_22 AND2x2_ASAP7_75t_L + PLACED ( 14280 2160 ) N ;
    - load_23 AND2x2_ASAP7_75t_L + PLACED ( 14880 2160 ) N ;
    - load_24 AND2x2_ASAP7_75t_L + PLACED ( 15480 2160 ) N ;
    - load_25 AND2x2_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
    - load_26 AND2x2_ASAP7_75t_L + PLACED ( 1680 2700 ) N ;
    - load_27 AND2x2_ASAP7_75t_L + PLACED ( 2280 2700 ) N ;
    - load_28 AND2x2_ASAP7_75t_L + PLACED ( 2880 2700 ) N ;
    - load_29 AND2x2_ASAP7_75t_L + PLACED ( 3480 2700 ) N ;
END COMPONENTS
NETS 1 ;
    - window_copy ( u_smooth.window_copy_reg QN ) ( load_0 A ) ( load_1 A ) ( load_2 A ) ( load_3 A ) ( load_4 A ) ( load_5 A ) ( load_6 A ) ( load_7 A ) ( load_8 A ) ( load_9 A ) ( load_10 A ) ( load_11 A ) ( load_12 A ) ( load_13 A ) ( load_14 A ) ( load_15 A ) ( load_16 A ) ( load_17 A ) ( load_18 A ) ( load_19 A ) ( load_20 A ) ( load_21 A ) ( load_22 A ) ( load_23 A ) ( load_24 A ) ( load_25 A ) ( load_26 A ) ( load_27 A ) ( load_28 A ) ( load_29 A ) + USE SIGNAL ;
END NETS
END DESIGN
