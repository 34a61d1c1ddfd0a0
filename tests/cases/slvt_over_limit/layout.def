VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 16 ;
    - u_and0 AND2x2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_and1 AND2x2_ASAP7_75t_L + PLACED ( 864 0 ) N ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 1728 0 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_SL + PLACED ( 2592 0 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - u_nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 3888 0 ) N ;
    - u_nor0 NOR2x1_ASAP7_75t_L + PLACED ( 4536 0 ) N ;
    - u_flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 5184 0 ) N ;
    - u_flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 6912 0 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_L + PLACED ( 8640 0 ) N ;
    - u_fill0 FILLER_ASAP7_75t_L + PLACED ( 8856 0 ) N ;
    - u_bank0 teruelo_bank + FIXED ( 0 0 ) N ;
    - u_bank1 teruelo_bank + FIXED ( 0 0 ) N ;
    - u_bank2 teruelo_bank + FIXED ( 0 0 ) N ;
    - u_bank3 teruelo_bank + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
