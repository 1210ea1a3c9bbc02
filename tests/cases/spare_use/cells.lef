# Written by tests/cases/spare_use/make_cases.py
VERSION 5.8 ;

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 16 BY 4 ;
END sg13g2_sdfrbpq_1

MACRO sg13g2_mux2_1
  CLASS CORE ;
  SIZE 5 BY 4 ;
END sg13g2_mux2_1

MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 2 BY 4 ;
END sg13g2_nand2_1

MACRO sg13g2_nor2_1
  CLASS CORE ;
  SIZE 2 BY 4 ;
END sg13g2_nor2_1

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.5 BY 4 ;
END sg13g2_inv_1

MACRO sg13g2_xor2_1
  CLASS CORE ;
  SIZE 4 BY 4 ;
END sg13g2_xor2_1

MACRO sg13g2_a21oi_1
  CLASS CORE ;
  SIZE 2.5 BY 4 ;
END sg13g2_a21oi_1

MACRO sg13g2_o21ai_1
  CLASS CORE ;
  SIZE 2.5 BY 4 ;
END sg13g2_o21ai_1

MACRO sg13g2_buf_4
  CLASS CORE ;
  SIZE 4 BY 4 ;
END sg13g2_buf_4

MACRO sg13g2_dlygate4sd3_1
  CLASS CORE ;
  SIZE 4.5 BY 4 ;
END sg13g2_dlygate4sd3_1

MACRO sg13g2_tiehi
  CLASS CORE ;
  SIZE 2 BY 4 ;
END sg13g2_tiehi

MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 2 BY 4 ;
END sg13g2_tielo

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 2 BY 4 ;
END sg13g2_buf_1

MACRO sg13g2_and2_1
  CLASS CORE ;
  SIZE 3 BY 4 ;
END sg13g2_and2_1

MACRO sg13g2_or2_1
  CLASS CORE ;
  SIZE 3 BY 4 ;
END sg13g2_or2_1

END LIBRARY
