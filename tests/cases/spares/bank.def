# ----------------------------------------------------------------------------
# bank.def
# Small placed level holding two spare groups
# ----------------------------------------------------------------------------

# Written by hand. Ten rows span 59.94 um, and the hard blockage over x 14.04
# to 45.9 leaves two rectangles of 14.04 x 2.7 um, so a reach of 17.8 um
# gives one group each, at 7.02 1.35 and 52.92 1.35. Each group sits where
# the spare stage puts it: on the boundary of rows 4 and 5, snapped to the
# site, its centre 0.027 um east of its point. The soft blockage stays in
# the row area.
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
NETS 6 ;
    - clk ( PIN clk ) ( u_drn_flop CLK ) + USE CLOCK ;
    - ctl_n1 ( u_ctl_nor Y ) ( u_ctl_buf A ) + USE SIGNAL ;
    - ctl_n2 ( u_ctl_buf Y ) ( u_drn_flop D ) + USE SIGNAL ;
    - drn_n1 ( u_drn_flop QN ) ( u_drn_inv A ) + USE SIGNAL ;
    - spare_g0_tie0_net ( spare_g0_tie0 L ) ( spare_g0_nand2_r0 A ) ( spare_g0_nand2_r0 B ) ( spare_g0_inv_r0 A ) + USE SIGNAL ;
    - spare_g1_tie0_net ( spare_g1_tie0 L ) ( spare_g1_nand2_r0 A ) ( spare_g1_nand2_r0 B ) ( spare_g1_inv_r0 A ) + USE SIGNAL ;
END NETS
END DESIGN
