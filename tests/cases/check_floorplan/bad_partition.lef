# ============================================================================
# bad_partition.lef  Partition abstract that breaks the floorplan targets
# ============================================================================
# M6 is closed over the whole height, an obstruction stands on M7, and the
# pin cfg_done sits on the north edge, away from the spine.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lpm_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN lpm_partition 0 0 ;
  SIZE 219.78 BY 198.99 ;
  SYMMETRY X Y ;
  PIN req[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 100.212 0.000 100.236 0.500 ;
    END
  END req[0]
  PIN cfg_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.012 198.490 20.036 198.990 ;
    END
  END cfg_done
  OBS
    LAYER M6 ;
      RECT 0.000 0.000 219.780 198.990 ;
    LAYER M7 ;
      RECT 50.000 50.000 60.000 60.000 ;
  END
END lpm_partition

END LIBRARY
