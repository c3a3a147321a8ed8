VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpn_merge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
COMPONENTS 36 ;
    - u_smooth.bank_address DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_smooth.toggle INVx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_smooth.window DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - u_smooth.product0 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - u_smooth.product1 DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - u_smooth.product2 DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 2160 ) N ;
    - u_smooth.product3 DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - u_smooth.product4 DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - u_smooth.product5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - u_smooth.product6 DFFHQNx1_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
    - u_smooth.product7 DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - u_smooth.product8 DFFHQNx1_ASAP7_75t_R + PLACED ( 13000 2160 ) N ;
    - u_smooth.product9 DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - u_smooth.product10 DFFHQNx1_ASAP7_75t_R + PLACED ( 15000 2160 ) N ;
    - u_smooth.product11 DFFHQNx1_ASAP7_75t_R + PLACED ( 16000 2160 ) N ;
    - u_smooth.product12 DFFHQNx1_ASAP7_75t_R + PLACED ( 17000 2160 ) N ;
    - u_smooth.product13 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 2160 ) N ;
    - u_smooth.product14 DFFHQNx1_ASAP7_75t_R + PLACED ( 19000 2160 ) N ;
    - u_smooth.product15 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - u_smooth.product16 DFFHQNx1_ASAP7_75t_R + PLACED ( 21000 2160 ) N ;
    - u_smooth.product17 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 2160 ) N ;
    - u_smooth.product18 DFFHQNx1_ASAP7_75t_R + PLACED ( 23000 2160 ) N ;
    - u_smooth.product19 DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 2160 ) N ;
    - u_smooth.product20 DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 2160 ) N ;
    - u_smooth.product21 DFFHQNx1_ASAP7_75t_R + PLACED ( 26000 2160 ) N ;
    - u_smooth.product22 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 2160 ) N ;
    - u_smooth.product23 DFFHQNx1_ASAP7_75t_R + PLACED ( 28000 2160 ) N ;
    - u_smooth.product24 DFFHQNx1_ASAP7_75t_R + PLACED ( 29000 2160 ) N ;
    - u_smooth.product25 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
    - u_smooth.product26 DFFHQNx1_ASAP7_75t_R + PLACED ( 31000 2160 ) N ;
    - u_smooth.product27 DFFHQNx1_ASAP7_75t_R + PLACED ( 32000 2160 ) N ;
    - u_smooth.product28 DFFHQNx1_ASAP7_75t_R + PLACED ( 33000 2160 ) N ;
    - u_smooth.product29 DFFHQNx1_ASAP7_75t_R + PLACED ( 34000 2160 ) N ;
    - u_merge.psum_read_address DFFHQNx1_ASAP7_75t_R + PLACED ( 35000 2160 ) N ;
    - u_merge.toggle INVx1_ASAP7_75t_R + PLACED ( 36000 2160 ) N ;
    - u_merge.sum DFFHQNx1_ASAP7_75t_R + PLACED ( 37000 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_smooth.bank_address CLK ) ( u_smooth.window CLK ) ( u_smooth.product0 CLK ) ( u_smooth.product1 CLK ) ( u_smooth.product2 CLK ) ( u_smooth.product3 CLK ) ( u_smooth.product4 CLK ) ( u_smooth.product5 CLK ) ( u_smooth.product6 CLK ) ( u_smooth.product7 CLK ) ( u_smooth.product8 CLK ) ( u_smooth.product9 CLK ) ( u_smooth.product10 CLK ) ( u_smooth.product11 CLK ) ( u_smooth.product12 CLK ) ( u_smooth.product13 CLK ) ( u_smooth.product14 CLK ) ( u_smooth.product15 CLK ) ( u_smooth.product16 CLK ) ( u_smooth.product17 CLK ) ( u_smooth.product18 CLK ) ( u_smooth.product19 CLK ) ( u_smooth.product20 CLK ) ( u_smooth.product21 CLK ) ( u_smooth.product22 CLK ) ( u_smooth.product23 CLK ) ( u_smooth.product24 CLK ) ( u_smooth.product25 CLK ) ( u_smooth.product26 CLK ) ( u_smooth.product27 CLK ) ( u_smooth.product28 CLK ) ( u_smooth.product29 CLK ) ( u_merge.psum_read_address CLK ) ( u_merge.sum CLK ) + USE SIGNAL ;
    - address_n ( u_smooth.bank_address QN ) ( u_smooth.toggle A ) ( u_smooth.window D ) + USE SIGNAL ;
    - address ( u_smooth.toggle Y ) ( u_smooth.bank_address D ) + USE SIGNAL ;
    - window_n ( u_smooth.window QN ) ( u_smooth.product0 D ) ( u_smooth.product1 D ) ( u_smooth.product2 D ) ( u_smooth.product3 D ) ( u_smooth.product4 D ) ( u_smooth.product5 D ) ( u_smooth.product6 D ) ( u_smooth.product7 D ) ( u_smooth.product8 D ) ( u_smooth.product9 D ) ( u_smooth.product10 D ) ( u_smooth.product11 D ) ( u_smooth.product12 D ) ( u_smooth.product13 D ) ( u_smooth.product14 D ) ( u_smooth.product15 D ) ( u_smooth.product16 D ) ( u_smooth.product17 D ) ( u_smooth.product18 D ) ( u_smooth.product19 D ) ( u_smooth.product20 D ) ( u_smooth.product21 D ) ( u_smooth.product22 D ) ( u_smooth.product23 D ) ( u_smooth.product24 D ) ( u_smooth.product25 D ) ( u_smooth.product26 D ) ( u_smooth.product27 D ) ( u_smooth.product28 D ) ( u_smooth.product29 D ) + USE SIGNAL ;
    - read_n ( u_merge.psum_read_address QN ) ( u_merge.toggle A ) ( u_merge.sum D ) + USE SIGNAL ;
    - read ( u_merge.toggle Y ) ( u_merge.psum_read_address D ) + USE SIGNAL ;
END NETS
END DESIGN
