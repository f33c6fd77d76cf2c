# ----------------------------------------------------------------------------
# channels_good.def
# Top floorplan with channels inside the limit
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ruo_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 348000 174000 ) ;
ROW ROW_0 asap7sc7p5t 5000 5000 N DO 6260 BY 580 STEP 54 270 ;
COMPONENTS 7 ;
    - u_bank0 ruo_bank + FIXED ( 25000 84000 ) FS ;
    - u_bank1 ruo_bank + FIXED ( 163000 84000 ) FS ;
    - u_bank2 ruo_bank + FIXED ( 25000 8000 ) N ;
    - u_bank3 ruo_bank + FIXED ( 163000 8000 ) N ;
    - u_apply ruo_apply + FIXED ( 302000 8000 ) N ;
    - u_ingress_reg SDFHx1_ASAP7_75t_R + PLACED ( 10000 40000 ) N ;
    - u_status_reg SDFHx1_ASAP7_75t_R + PLACED ( 100000 160000 ) N ;
END COMPONENTS
END DESIGN
