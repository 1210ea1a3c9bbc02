VERSION 5.8 ;
MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_nand2_1
MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_buf_1
MACRO sg13g2_dlygate4sd3_1
  CLASS CORE ;
  SIZE 4.32 BY 3.78 ;
END sg13g2_dlygate4sd3_1
MACRO sg13g2_fill_2
  CLASS CORE SPACER ;
  SIZE 0.96 BY 3.78 ;
END sg13g2_fill_2
MACRO sg13g2_wide_1
  CLASS CORE ;
  SIZE 50 BY 3.78 ;
END sg13g2_wide_1
END LIBRARY
