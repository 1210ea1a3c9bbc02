VERSION 5.8 ;
MACRO probe_first
  CLASS BLOCK ;
  SIZE 800.64 BY 1081.08 ;
END probe_first
MACRO probe_new
  CLASS BLOCK ;
  SIZE 800.64 BY 1054.62 ;
END probe_new
END LIBRARY
