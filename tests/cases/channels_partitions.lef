# ----------------------------------------------------------------------------
# channels_partitions.lef
# Outlines of the two partitions
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ruo_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 133 BY 70 ;
END ruo_bank

MACRO ruo_apply
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 39 BY 146 ;
END ruo_apply

END LIBRARY
