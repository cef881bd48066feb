# ============================================================================
# column.lef  Abstract of the block with three column pin pairs
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rsse
  CLASS BLOCK ;
  SIZE 311.04 BY 194.4 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 118.512 0 118.536 0.192 ;
    END
  END core_clk
  PIN core_clk_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 118.512 194.208 118.536 194.4 ;
    END
  END core_clk_out
  PIN ring_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.992 0 5.016 0.192 ;
    END
  END ring_in[0]
  PIN ring_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.992 194.208 5.016 194.4 ;
    END
  END ring_out[0]
  PIN sync_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.32 0 4.344 0.192 ;
    END
  END sync_in
  PIN sync_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.32 194.208 4.344 194.4 ;
    END
  END sync_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2.0 0.531 2.544 97.128 ;
    END
  END VDD
END rsse

END LIBRARY
