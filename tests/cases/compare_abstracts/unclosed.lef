# An abstract cut off inside its first pins, for the footprint comparison test
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lss_scheduler
  FOREIGN lss_scheduler 0 0 ;
  CLASS BLOCK ;
  SIZE 198.45 BY 132.3 ;
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  88.512 0 88.544 0.5 ;
    END
  END cfg_clk
  PIN cfg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.624 0 90.648 0.5 ;
    END
  END cfg_rst_n
  PIN core_clk
    DIRECTION INPUT ;
