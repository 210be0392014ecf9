VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 25 ;
    - logic_0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - logic_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - logic_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - logic_3 SDFHx1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - logic_4 BUFx2_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - logic_5 AO21x1_ASAP7_75t_SL + PLACED ( 5400 0 ) N ;
    - logic_6 XOR2xp5_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - logic_7 FAx1_ASAP7_75t_SL + PLACED ( 7560 0 ) N ;
    - logic_8 OA21x2_ASAP7_75t_L + PLACED ( 8640 0 ) N ;
    - logic_9 INVx2_ASAP7_75t_SL + PLACED ( 9720 0 ) N ;
    - logic_10 NOR2xp33_ASAP7_75t_L + PLACED ( 10800 0 ) N ;
    - logic_11 BUFx4_ASAP7_75t_SL + PLACED ( 11880 0 ) N ;
    - logic_12 AND2x2_ASAP7_75t_L + PLACED ( 12960 0 ) N ;
    - logic_13 MAJx2_ASAP7_75t_SL + PLACED ( 14040 0 ) N ;
    - logic_14 TIELOx1_ASAP7_75t_L + PLACED ( 15120 0 ) N ;
    - logic_15 SDFHx2_ASAP7_75t_L + PLACED ( 16200 0 ) N ;
    - logic_16 OR2x2_ASAP7_75t_L + PLACED ( 17280 0 ) N ;
    - logic_17 AO22x1_ASAP7_75t_L + PLACED ( 18360 0 ) N ;
    - logic_18 INVx1_ASAP7_75t_R + PLACED ( 19440 0 ) N ;
    - logic_19 BUFx2_ASAP7_75t_L + PLACED ( 20520 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_SL + PLACED ( 21600 270 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 22140 270 ) FS ;
    - decap_0 DECAPx1_ASAP7_75t_SL + PLACED ( 22680 270 ) FS ;
    - u_tile_r0_p0 rdc_tile + FIXED ( 0 5000 ) N ;
    - u_tile_r0_p1 rdc_tile + FIXED ( 20000 5000 ) N ;
END COMPONENTS
END DESIGN
