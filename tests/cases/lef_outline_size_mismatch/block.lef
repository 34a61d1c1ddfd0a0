VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO teruelo_btb
  FOREIGN teruelo_btb 0 0 ;
  CLASS BLOCK ;
  SIZE 486 BY 300 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.816 0 162.84 0.084 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.688 0 134.712 0.084 ;
    END
  END core_rst_n
  PIN fill_bitmap[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  170.496 0 170.528 0.069 ;
    END
  END fill_bitmap[0]
  PIN fill_bitmap[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
END teruelo_btb
