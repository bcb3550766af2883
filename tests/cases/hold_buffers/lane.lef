# A lane macro with three input pins, for the top case of tests/hold_buffers_fails.sh
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN phy_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.024 1.024 ;
    END
  END phy_data[0]
  PIN desk_pop
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2 0.024 2.024 ;
    END
  END desk_pop
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3 0.024 3.024 ;
    END
  END scan_in[0]
END lane
END LIBRARY
