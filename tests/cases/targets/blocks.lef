VERSION 5.8 ;
MACRO sram_small
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
END sram_small
MACRO part_small
  CLASS BLOCK ;
  SIZE 30 BY 60 ;
END part_small
END LIBRARY
