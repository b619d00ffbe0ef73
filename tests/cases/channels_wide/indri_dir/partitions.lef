# Outlines of the partitions, for the channel check's bad case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO indri_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 132.000 BY 142.080 ;
END indri_bank

MACRO indri_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30.600 BY 296.160 ;
END indri_engine

END LIBRARY
