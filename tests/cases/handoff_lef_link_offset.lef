# Hand-made abstract of the bank with a few link pins, where link_east_out_flit[2] sits one M6 track
# above its partner link_west_in_flit[2]. The LEF check must reject it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO komarom_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN komarom_bank 0 0 ;
  SIZE 305.316 BY 218.700 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 152.736 218.616 152.760 218.700 ;
    END
  END clk
  PIN link_west_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 0.000 109.440 0.069 109.472 ;
    END
  END link_west_in_valid
  PIN link_west_in_flit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 0.000 109.568 0.069 109.600 ;
    END
  END link_west_in_flit[0]
  PIN link_west_in_flit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 0.000 109.696 0.069 109.728 ;
    END
  END link_west_in_flit[1]
  PIN link_west_in_flit[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 0.000 109.824 0.069 109.856 ;
    END
  END link_west_in_flit[2]
  PIN link_west_in_flit[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 0.000 109.952 0.069 109.984 ;
    END
  END link_west_in_flit[3]
  PIN link_east_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 305.247 109.440 305.316 109.472 ;
    END
  END link_east_out_valid
  PIN link_east_out_flit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 305.247 109.568 305.316 109.600 ;
    END
  END link_east_out_flit[0]
  PIN link_east_out_flit[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 305.247 109.696 305.316 109.728 ;
    END
  END link_east_out_flit[1]
  PIN link_east_out_flit[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 305.247 109.888 305.316 109.920 ;
    END
  END link_east_out_flit[2]
  PIN link_east_out_flit[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 305.247 109.952 305.316 109.984 ;
    END
  END link_east_out_flit[3]
  PIN link_west_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 0.000 108.672 0.069 108.704 ;
    END
  END link_west_out_valid
  PIN link_west_out_flit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 0.000 108.800 0.069 108.832 ;
    END
  END link_west_out_flit[0]
  PIN link_west_out_flit[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 0.000 108.928 0.069 108.960 ;
    END
  END link_west_out_flit[1]
  PIN link_west_out_flit[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 0.000 109.056 0.069 109.088 ;
    END
  END link_west_out_flit[2]
  PIN link_west_out_flit[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 0.000 109.184 0.069 109.216 ;
    END
  END link_west_out_flit[3]
  PIN link_east_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 305.247 108.672 305.316 108.704 ;
    END
  END link_east_in_valid
  PIN link_east_in_flit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 305.247 108.800 305.316 108.832 ;
    END
  END link_east_in_flit[0]
  PIN link_east_in_flit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 305.247 108.928 305.316 108.960 ;
    END
  END link_east_in_flit[1]
  PIN link_east_in_flit[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 305.247 109.056 305.316 109.088 ;
    END
  END link_east_in_flit[2]
  PIN link_east_in_flit[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 305.247 109.184 305.316 109.216 ;
    END
  END link_east_in_flit[3]
  OBS
    LAYER M6 ;
      RECT 0.000 0.000 305.316 218.700 ;
  END
END komarom_bank

END LIBRARY
