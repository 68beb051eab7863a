# link_port abstract cut off inside its first pin: it must not read back
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO link_port
  FOREIGN link_port 0 0 ;
  CLASS BLOCK ;
  SIZE 81.648 BY 157.95 ;
  PIN lclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.
