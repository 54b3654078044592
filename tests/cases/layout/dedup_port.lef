VERSION 5.8 ;
BUSBITCHARS "[]" ;

MACRO dedup_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 30.000 ;
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.000 0.000 1.024 0.200 ;
    END
  END s_axis_tvalid
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.500 0.000 1.524 0.200 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.000 0.000 2.024 0.200 ;
    END
  END s_axis_tready
  PIN clk_rx
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.500 0.000 2.524 0.200 ;
    END
  END clk_rx
  PIN rst_rx_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.000 0.000 3.024 0.200 ;
    END
  END rst_rx_n
  PIN sig_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.000 29.800 1.024 30.000 ;
    END
  END sig_valid
  PIN sig_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.500 29.800 1.524 30.000 ;
    END
  END sig_ready
  PIN sig_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.000 29.800 2.024 30.000 ;
    END
  END sig_data[0]
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.500 29.800 2.524 30.000 ;
    END
  END clk_core
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.000 29.800 3.024 30.000 ;
    END
  END rst_core_n
  PIN core_wake
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.500 29.800 3.524 30.000 ;
    END
  END core_wake
  PIN flush_req_rx
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.000 29.800 4.024 30.000 ;
    END
  END flush_req_rx
  PIN flush_busy_core
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.500 29.800 4.524 30.000 ;
    END
  END flush_busy_core
  PIN cfg_strip_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.000 29.800 5.024 30.000 ;
    END
  END cfg_strip_en
  PIN evt_packet
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.500 29.800 5.524 30.000 ;
    END
  END evt_packet
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.000 29.800 6.024 30.000 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.500 29.800 6.524 30.000 ;
    END
  END test_mode
  PIN scan_in_rx
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.000 29.800 7.024 30.000 ;
    END
  END scan_in_rx
  PIN scan_out_rx
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.500 29.800 7.524 30.000 ;
    END
  END scan_out_rx
  PIN scan_in_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.000 29.800 8.024 30.000 ;
    END
  END scan_in_core
  PIN scan_out_core
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.500 29.800 8.524 30.000 ;
    END
  END scan_out_core
END dedup_port

END LIBRARY
