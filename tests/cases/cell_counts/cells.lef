VERSION 5.8 ;

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 2 BY 4 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END sg13g2_buf_1

MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 3 BY 4 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_nand2_1

MACRO sg13g2_dfrbpq_1
  CLASS CORE ;
  SIZE 10 BY 4 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_dfrbpq_1

MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1 BY 4 ;
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
END sg13g2_tielo

MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 1 BY 4 ;
END sg13g2_fill_1

END LIBRARY
