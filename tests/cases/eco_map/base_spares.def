VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN counter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45000 30000 ) ;
COMPONENTS 19 ;
    - count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 10270 ) N ;
    - wrap$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 10540 ) N ;
    - _1_ INVx1_ASAP7_75t_L + PLACED ( 12000 10000 ) N ;
    - _2_ INVx1_ASAP7_75t_L + PLACED ( 12000 10270 ) N ;
    - _3_ INVx1_ASAP7_75t_L + PLACED ( 12000 10540 ) N ;
    - _4_ XOR2x1_ASAP7_75t_L + PLACED ( 13000 10000 ) N ;
    - _5_ NAND2x1_ASAP7_75t_L + PLACED ( 13000 10270 ) N ;
    - _6_ INVx1_ASAP7_75t_L + PLACED ( 13000 10540 ) N ;
    - _7_ XOR2x1_ASAP7_75t_L + PLACED ( 14000 10000 ) N ;
    - _8_ NAND2x1_ASAP7_75t_L + PLACED ( 14000 10270 ) N ;
    - _9_ INVx1_ASAP7_75t_L + PLACED ( 14000 10540 ) N ;
    - spare_pool_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 16000 12160 ) N ;
    - spare_pool_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 15000 11080 ) N ;
    - spare_pool_inv_2 INVx1_ASAP7_75t_L + PLACED ( 40000 11080 ) N ;
    - spare_pool_inv_3 INVx1_ASAP7_75t_L + PLACED ( 14000 11080 ) N ;
    - spare_pool_inv_4 INVx1_ASAP7_75t_L + PLACED ( 14500 11080 ) N ;
    - spare_pool_xor2_5 XOR2x1_ASAP7_75t_L + PLACED ( 15000 11350 ) N ;
    - spare_pool_sdfh_6 SDFHx1_ASAP7_75t_R + PLACED ( 12000 11350 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 10000 ) N ;
    - run + NET run + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 11000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 12000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 13000 ) N ;
    - count\[0\] + NET count\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 30000 10000 ) N ;
    - count\[1\] + NET count\[1\] + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 30000 11000 ) N ;
    - wrap + NET wrap + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 30000 12000 ) N ;
END PINS
NETS 18 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - run ( PIN run ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) + USE SIGNAL ;
    - count\[0\] ( PIN count\[0\] ) + USE SIGNAL ;
    - count\[1\] ( PIN count\[1\] ) + USE SIGNAL ;
    - wrap ( PIN wrap ) + USE SIGNAL ;
    - q0n + USE SIGNAL ;
    - q1n + USE SIGNAL ;
    - wn + USE SIGNAL ;
    - d0 + USE SIGNAL ;
    - d1 + USE SIGNAL ;
    - dw + USE SIGNAL ;
    - n1 + USE SIGNAL ;
    - n2 + USE SIGNAL ;
    - carry + USE SIGNAL ;
    - spare_pool_tie_0_low + USE SIGNAL ;
    - spare_pool_sdfh_6_scan_qn + USE SIGNAL ;
END NETS
END DESIGN
