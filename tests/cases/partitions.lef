VERSION 5.8 ;
MACRO nrx_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 30 ;
END nrx_bank
MACRO nrx_router
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 68 ;
END nrx_router
END LIBRARY
