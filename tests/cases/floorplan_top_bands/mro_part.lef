VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mro_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN mro_part 0 0 ;
  SIZE 118.800 BY 118.800 ;
  SYMMETRY X Y ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
      RECT 18.288 0.000 18.312 0.480 ;
    END
  END clk_core
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 18.672 0.000 18.696 0.480 ;
    END
  END rst_n
  PIN qw_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 19.056 0.000 19.080 0.480 ;
    END
  END qw_valid
  PIN pc_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 47.856 0.000 47.880 0.480 ;
    END
  END pc_valid[0]
  PIN pr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 67.824 0.000 67.848 0.480 ;
    END
  END pr_valid
  PIN pr_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 95.088 0.000 95.112 0.480 ;
    END
  END pr_credit
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 97.008 0.000 97.032 0.480 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 97.392 0.000 97.416 0.480 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 97.776 0.000 97.800 0.480 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 98.160 0.000 98.184 0.480 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 98.544 0.000 98.568 0.480 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 98.928 0.000 98.952 0.480 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 99.312 0.000 99.336 0.480 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 99.696 0.000 99.720 0.480 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 100.080 0.000 100.104 0.480 ;
    END
  END scan_out[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
      RECT 0.000 1.080 118.800 1.368 ;
      RECT 0.000 3.240 118.800 3.528 ;
      RECT 0.000 5.400 118.800 5.688 ;
      RECT 0.000 14.040 118.800 14.328 ;
      RECT 0.000 16.200 118.800 16.488 ;
      RECT 0.000 18.360 118.800 18.648 ;
      RECT 0.000 20.520 118.800 20.808 ;
      RECT 0.000 22.680 118.800 22.968 ;
      RECT 0.000 31.320 118.800 31.608 ;
      RECT 0.000 33.480 118.800 33.768 ;
      RECT 0.000 35.640 118.800 35.928 ;
      RECT 0.000 37.800 118.800 38.088 ;
      RECT 0.000 46.440 118.800 46.728 ;
      RECT 0.000 48.600 118.800 48.888 ;
      RECT 0.000 50.760 118.800 51.048 ;
      RECT 0.000 52.920 118.800 53.208 ;
      RECT 0.000 55.080 118.800 55.368 ;
      RECT 0.000 63.720 118.800 64.008 ;
      RECT 0.000 65.880 118.800 66.168 ;
      RECT 0.000 68.040 118.800 68.328 ;
      RECT 0.000 70.200 118.800 70.488 ;
      RECT 0.000 78.840 118.800 79.128 ;
      RECT 0.000 81.000 118.800 81.288 ;
      RECT 0.000 83.160 118.800 83.448 ;
      RECT 0.000 85.320 118.800 85.608 ;
      RECT 0.000 87.480 118.800 87.768 ;
      RECT 0.000 96.120 118.800 96.408 ;
      RECT 0.000 98.280 118.800 98.568 ;
      RECT 0.000 100.440 118.800 100.728 ;
      RECT 0.000 102.600 118.800 102.888 ;
      RECT 0.000 111.240 118.800 111.528 ;
      RECT 0.000 113.400 118.800 113.688 ;
      RECT 0.000 115.560 118.800 115.848 ;
      RECT 0.000 117.720 118.800 118.008 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
      RECT 0.000 2.160 118.800 2.448 ;
      RECT 0.000 4.320 118.800 4.608 ;
      RECT 0.000 6.480 118.800 6.768 ;
      RECT 0.000 15.120 118.800 15.408 ;
      RECT 0.000 17.280 118.800 17.568 ;
      RECT 0.000 19.440 118.800 19.728 ;
      RECT 0.000 21.600 118.800 21.888 ;
      RECT 0.000 30.240 118.800 30.528 ;
      RECT 0.000 32.400 118.800 32.688 ;
      RECT 0.000 34.560 118.800 34.848 ;
      RECT 0.000 36.720 118.800 37.008 ;
      RECT 0.000 38.880 118.800 39.168 ;
      RECT 0.000 47.520 118.800 47.808 ;
      RECT 0.000 49.680 118.800 49.968 ;
      RECT 0.000 51.840 118.800 52.128 ;
      RECT 0.000 54.000 118.800 54.288 ;
      RECT 0.000 62.640 118.800 62.928 ;
      RECT 0.000 64.800 118.800 65.088 ;
      RECT 0.000 66.960 118.800 67.248 ;
      RECT 0.000 69.120 118.800 69.408 ;
      RECT 0.000 71.280 118.800 71.568 ;
      RECT 0.000 79.920 118.800 80.208 ;
      RECT 0.000 82.080 118.800 82.368 ;
      RECT 0.000 84.240 118.800 84.528 ;
      RECT 0.000 86.400 118.800 86.688 ;
      RECT 0.000 95.040 118.800 95.328 ;
      RECT 0.000 97.200 118.800 97.488 ;
      RECT 0.000 99.360 118.800 99.648 ;
      RECT 0.000 101.520 118.800 101.808 ;
      RECT 0.000 103.680 118.800 103.968 ;
      RECT 0.000 112.320 118.800 112.608 ;
      RECT 0.000 114.480 118.800 114.768 ;
      RECT 0.000 116.640 118.800 116.928 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.600 118.800 118.800 ;
    LAYER M2 ;
      RECT 0.000 0.600 118.800 118.800 ;
    LAYER M3 ;
      RECT 0.000 0.600 118.800 118.800 ;
    LAYER M4 ;
      RECT 0.000 0.600 118.800 118.800 ;
    LAYER M5 ;
      RECT 0.000 0.600 118.800 118.800 ;
    LAYER M6 ;
      RECT 0.000 0.000 118.800 7.920 ;
      RECT 0.000 13.680 118.800 24.120 ;
      RECT 0.000 29.880 118.800 40.320 ;
      RECT 0.000 46.080 118.800 56.520 ;
      RECT 0.000 62.280 118.800 72.720 ;
      RECT 0.000 78.480 118.800 88.920 ;
      RECT 0.000 94.680 118.800 105.120 ;
      RECT 0.000 110.880 118.800 118.800 ;
      RECT 0.000 40.320 118.800 46.080 ;
  END
END mro_part

END LIBRARY
