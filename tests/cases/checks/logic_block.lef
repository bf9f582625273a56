VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO CHECKS_LOGIC
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 4.32 ;
  SITE asap7sc7p5t ;
END CHECKS_LOGIC

END LIBRARY
