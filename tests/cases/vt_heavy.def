# ----------------------------------------------------------------------------
# vt_heavy.def
# Placed cells with too many SLVT masters
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9000 0 ) FS ;
    - decap_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 8000 0 ) FS ;
    - u_nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 0 ) FS ;
    - u_nand_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1500 0 ) FS ;
    - u_nor_0 NOR2xp33_ASAP7_75t_SL + PLACED ( 2000 0 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 2500 0 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 3000 0 ) FS ;
    - u_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 3500 0 ) FS ;
    - u_and_0 AND2x2_ASAP7_75t_R + PLACED ( 4000 0 ) FS ;
    - u_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 4500 0 ) FS ;
    - u_or_0 OR2x2_ASAP7_75t_L + PLACED ( 6000 0 ) FS ;
END COMPONENTS
END DESIGN
