VERSION 5.8 ;

MACRO test_sram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 40 ;
END test_sram

END LIBRARY
