# The first 100 lines of btb_bank's abstract LEF (make views), cut inside its pin list.
# scripts/check_views.tcl must reject it (tests/cases/views_bad.sh).
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO btb_bank
  FOREIGN btb_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 197.1 BY 173.34 ;
  PIN bist_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  197.031 74.24 197.1 74.272 ;
    END
  END bist_addr[0]
  PIN bist_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.016 70.752 197.1 70.776 ;
    END
  END bist_addr[1]
  PIN bist_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  197.031 71.808 197.1 71.84 ;
    END
  END bist_addr[2]
  PIN bist_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.016 71.712 197.1 71.736 ;
    END
  END bist_addr[3]
  PIN bist_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.016 72.576 197.1 72.6 ;
    END
  END bist_addr[4]
  PIN bist_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.016 72.768 197.1 72.792 ;
    END
  END bist_addr[5]
  PIN bist_ce
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  197.031 70.016 197.1 70.048 ;
    END
  END bist_ce
  PIN bist_check
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  197.031 67.968 197.1 68 ;
    END
  END bist_check
  PIN bist_clear
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.016 82.752 197.1 82.776 ;
    END
  END bist_clear
  PIN bist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  197.031 68.992 197.1 69.024 ;
    END
  END bist_en
  PIN bist_expect
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  197.031 59.136 197.1 59.168 ;
    END
  END bist_expect
  PIN bist_fail[0]
