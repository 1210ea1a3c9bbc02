VERSION 5.8 ;
MACRO sram_small
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
END sram_small
MACRO part_small
  CLASS BLOCK ;
  SIZE 30 BY 60 ;
END part_small
MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 0.96 BY 3.78 ;
END sg13g2_inv_1
MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 16.8 BY 3.78 ;
END sg13g2_sdfrbpq_1
MACRO sg13g2_dfrbpq_1
  CLASS CORE ;
  SIZE 12.96 BY 3.78 ;
END sg13g2_dfrbpq_1
MACRO sg13g2_slgcp_1
  CLASS CORE ;
  SIZE 7.68 BY 3.78 ;
END sg13g2_slgcp_1
MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_tielo
END LIBRARY
