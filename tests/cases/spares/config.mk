# ----------------------------------------------------------------------------
# config.mk
# Spare settings of the small spare-cell case
# ----------------------------------------------------------------------------

# Written by hand after flow/ruo_bank/config.mk, with a group of two spares
# and one tie cell to keep bank.def short.
export MAX_ROUTING_LAYER = M5

export SPARE_CELLS    = NAND2x1_ASAP7_75t_R \
                        INVx2_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_TIES     = 1
export SPARE_REACH    = 17.8
export SPARE_SHIFT    = 2
