# ----------------------------------------------------------------------------
# bank_eco.def
# The small placed level of bank.def after a metal-only ECO on its spares
# ----------------------------------------------------------------------------

# Written by hand from bank.def. The ECO puts an AND of ctl_n2 and drn_n1
# before the D pin of u_drn_flop, built from the NAND2 and the INV of group
# 1 (eco_spares.tsv lists them). Both inputs of the group's tie net went to
# the ECO, so the net keeps its tie cell alone. Group 0 is as planned.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ruo_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59940 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1110 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - spare_g0_inv_r0 INVx2_ASAP7_75t_R + FIXED ( 6858 1350 ) FS ;
    - spare_g0_nand2_r0 NAND2x1_ASAP7_75t_R + FIXED ( 6858 1080 ) N ;
    - spare_g0_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 7074 1350 ) FS ;
    - spare_g1_inv_r0 INVx2_ASAP7_75t_R + FIXED ( 52758 1350 ) FS ;
    - spare_g1_nand2_r0 NAND2x1_ASAP7_75t_R + FIXED ( 52758 1080 ) N ;
    - spare_g1_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 52974 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 45900 0 ) N ;
    - u_ctl_buf BUFx2_ASAP7_75t_R + PLACED ( 12960 2430 ) FS ;
    - u_ctl_nor NOR2x1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - u_drn_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 47520 2160 ) N ;
    - u_drn_inv INVx2_ASAP7_75t_R + PLACED ( 58320 810 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 14040 0 ) ( 45900 2700 ) ;
    - PLACEMENT + SOFT RECT ( 2160 0 ) ( 4320 2700 ) ;
END BLOCKAGES
NETS 8 ;
    - clk ( PIN clk ) ( u_drn_flop CLK ) + USE CLOCK ;
    - ctl_n1 ( u_ctl_nor Y ) ( u_ctl_buf A ) + USE SIGNAL ;
    - ctl_n2 ( u_ctl_buf Y ) ( spare_g1_nand2_r0 A ) + USE SIGNAL ;
    - drn_n1 ( u_drn_flop QN ) ( u_drn_inv A ) ( spare_g1_nand2_r0 B ) + USE SIGNAL ;
    - eco_n1 ( spare_g1_nand2_r0 Y ) ( spare_g1_inv_r0 A ) + USE SIGNAL ;
    - eco_n2 ( spare_g1_inv_r0 Y ) ( u_drn_flop D ) + USE SIGNAL ;
    - spare_g0_tie0_net ( spare_g0_tie0 L ) ( spare_g0_nand2_r0 A ) ( spare_g0_nand2_r0 B ) ( spare_g0_inv_r0 A ) + USE SIGNAL ;
    - spare_g1_tie0_net ( spare_g1_tie0 L ) + USE SIGNAL ;
END NETS
END DESIGN
