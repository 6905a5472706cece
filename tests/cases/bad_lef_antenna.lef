VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

# A LEF whose signal pin is no port of the block: the antenna script must
# fail on it rather than leave the pin without data
MACRO dalby_spc
  FOREIGN dalby_spc 0 0 ;
  CLASS BLOCK ;
  SIZE 2207.36 BY 1581.14 ;
  PIN clk_spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1000.65 0 1000.95 1 ;
    END
  END clk_spare
END dalby_spc

END LIBRARY
