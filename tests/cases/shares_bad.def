VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN karaj_cce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 13 ;
    - u_and0 AND2x2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_and1 AND2x2_ASAP7_75t_L + PLACED ( 1500 1080 ) N ;
    - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 2500 1080 ) N ;
    - u_nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_nand1 NAND2xp5_ASAP7_75t_SL + PLACED ( 3500 1080 ) N ;
    - u_nand2 NAND2xp5_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
    - u_nand3 NAND2xp5_ASAP7_75t_SL + PLACED ( 4500 1080 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1350 ) N ;
    - hold101 BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - hold102 BUFx2_ASAP7_75t_R + PLACED ( 5500 1080 ) N ;
    - hold103 BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
