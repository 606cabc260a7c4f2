VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5400 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 2160 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4000 2160 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 540 1080 ) FS ;
    - u_and_0 AND2x2_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_L + PLACED ( 3000 1080 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 5000 1080 ) FS ;
    - u_nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_nor_0 NOR2x1_ASAP7_75t_R + PLACED ( 6000 1080 ) FS ;
END COMPONENTS
END DESIGN
