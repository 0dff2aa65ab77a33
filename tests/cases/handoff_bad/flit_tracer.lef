# ------------------------------------------------------------------------------
# flit_tracer.lef    Abstract with tx_out_data[1] on the east edge
# ------------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO flit_tracer
  FOREIGN flit_tracer 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN clk_adp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 9.984 0.096 10.016 ;
    END
  END clk_adp
  PIN rx_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.8 0.096 4.824 ;
    END
  END rx_in_data[0]
  PIN rx_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.664 0.096 5.688 ;
    END
  END rx_in_data[1]
  PIN tx_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.528 0.096 6.552 ;
    END
  END tx_out_data[0]
  PIN tx_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.904 6.528 20 6.552 ;
    END
  END tx_out_data[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4 1 5.6 19 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  10 1 11.6 19 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 20 ;
    LAYER M2 ;
     RECT  0 0 20 20 ;
    LAYER M3 ;
     RECT  0 0 20 20 ;
    LAYER M4 ;
     RECT  0 0 20 20 ;
    LAYER M5 ;
     RECT  0 0 20 20 ;
    LAYER M6 ;
     RECT  0 0 20 20 ;
    LAYER M7 ;
     RECT  0 0 20 20 ;
  END
END flit_tracer

END LIBRARY
