VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpn_merge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 55 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 55 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - tree0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tree1 BUFx2_ASAP7_75t_R + PLACED ( 54 0 ) N ;
    - tree2 BUFx2_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - tree3 BUFx2_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - tree4 BUFx2_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - tree5 BUFx2_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - tree6 BUFx2_ASAP7_75t_R + PLACED ( 324 0 ) N ;
    - tree7 BUFx2_ASAP7_75t_R + PLACED ( 378 0 ) N ;
    - tree8 BUFx2_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - tree9 BUFx2_ASAP7_75t_R + PLACED ( 486 0 ) N ;
    - tree10 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - tree11 BUFx2_ASAP7_75t_R + PLACED ( 594 0 ) N ;
    - tree12 BUFx2_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - tree13 BUFx2_ASAP7_75t_R + PLACED ( 702 0 ) N ;
    - tree14 BUFx2_ASAP7_75t_R + PLACED ( 756 0 ) N ;
    - tree15 BUFx2_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - tree16 BUFx2_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - tree17 BUFx2_ASAP7_75t_R + PLACED ( 918 0 ) N ;
    - tree18 BUFx2_ASAP7_75t_R + PLACED ( 972 0 ) N ;
    - tree19 BUFx2_ASAP7_75t_R + PLACED ( 1026 0 ) N ;
    - late_register DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - early_register DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 270 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 400 ) N ;
END PINS
NETS 22 ;
    - clk ( PIN clk ) ( tree0 A ) ( early_register CLK ) + USE CLOCK ;
    - cfg_clk ( PIN cfg_clk ) + USE CLOCK ;
    - tree_net0 ( tree0 Y ) ( tree1 A ) + USE CLOCK ;
    - tree_net1 ( tree1 Y ) ( tree2 A ) + USE CLOCK ;
    - tree_net2 ( tree2 Y ) ( tree3 A ) + USE CLOCK ;
    - tree_net3 ( tree3 Y ) ( tree4 A ) + USE CLOCK ;
    - tree_net4 ( tree4 Y ) ( tree5 A ) + USE CLOCK ;
    - tree_net5 ( tree5 Y ) ( tree6 A ) + USE CLOCK ;
    - tree_net6 ( tree6 Y ) ( tree7 A ) + USE CLOCK ;
    - tree_net7 ( tree7 Y ) ( tree8 A ) + USE CLOCK ;
    - tree_net8 ( tree8 Y ) ( tree9 A ) + USE CLOCK ;
    - tree_net9 ( tree9 Y ) ( tree10 A ) + USE CLOCK ;
    - tree_net10 ( tree10 Y ) ( tree11 A ) + USE CLOCK ;
    - tree_net11 ( tree11 Y ) ( tree12 A ) + USE CLOCK ;
    - tree_net12 ( tree12 Y ) ( tree13 A ) + USE CLOCK ;
    - tree_net13 ( tree13 Y ) ( tree14 A ) + USE CLOCK ;
    - tree_net14 ( tree14 Y ) ( tree15 A ) + USE CLOCK ;
    - tree_net15 ( tree15 Y ) ( tree16 A ) + USE CLOCK ;
    - tree_net16 ( tree16 Y ) ( tree17 A ) + USE CLOCK ;
    - tree_net17 ( tree17 Y ) ( tree18 A ) + USE CLOCK ;
    - tree_net18 ( tree18 Y ) ( tree19 A ) + USE CLOCK ;
    - tree_net19 ( tree19 Y ) ( late_register CLK ) + USE CLOCK ;
END NETS
END DESIGN
