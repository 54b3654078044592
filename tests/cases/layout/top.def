VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedup_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114000 118000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 2037 BY 422 STEP 54 270 ;
COMPONENTS 41 ;
    - u_port0 dedup_port + FIXED ( 2000 86000 ) FS ;
    - u_port1 dedup_port + FIXED ( 32000 86000 ) FS ;
    - u_port2 dedup_port + FIXED ( 62000 86000 ) FS ;
    - u_port3 dedup_port + FIXED ( 92000 86000 ) FS ;
    - u_port4 dedup_port + FIXED ( 2000 2000 ) N ;
    - u_port5 dedup_port + FIXED ( 32000 2000 ) N ;
    - u_port6 dedup_port + FIXED ( 62000 2000 ) N ;
    - u_port7 dedup_port + FIXED ( 92000 2000 ) N ;
    - u_window.g_slice\[0\].u_slice.u_bank_a.u_ram fakeram_256x128 + FIXED ( 13000 64000 ) S ;
    - u_window.g_slice\[0\].u_slice.u_bank_b.u_ram fakeram_256x128 + FIXED ( 31000 64000 ) FS ;
    - u_window.g_slice\[1\].u_slice.u_bank_a.u_ram fakeram_256x128 + FIXED ( 35000 64000 ) S ;
    - u_window.g_slice\[1\].u_slice.u_bank_b.u_ram fakeram_256x128 + FIXED ( 53000 64000 ) FS ;
    - u_window.g_slice\[2\].u_slice.u_bank_a.u_ram fakeram_256x128 + FIXED ( 57000 64000 ) S ;
    - u_window.g_slice\[2\].u_slice.u_bank_b.u_ram fakeram_256x128 + FIXED ( 75000 64000 ) FS ;
    - u_window.g_slice\[3\].u_slice.u_bank_a.u_ram fakeram_256x128 + FIXED ( 79000 64000 ) S ;
    - u_window.g_slice\[3\].u_slice.u_bank_b.u_ram fakeram_256x128 + FIXED ( 97000 64000 ) FS ;
    - u_window.g_slice\[4\].u_slice.u_bank_a.u_ram fakeram_256x128 + FIXED ( 13000 44000 ) FN ;
    - u_window.g_slice\[4\].u_slice.u_bank_b.u_ram fakeram_256x128 + FIXED ( 31000 44000 ) N ;
    - u_window.g_slice\[5\].u_slice.u_bank_a.u_ram fakeram_256x128 + FIXED ( 35000 44000 ) FN ;
    - u_window.g_slice\[5\].u_slice.u_bank_b.u_ram fakeram_256x128 + FIXED ( 53000 44000 ) N ;
    - u_window.g_slice\[6\].u_slice.u_bank_a.u_ram fakeram_256x128 + FIXED ( 57000 44000 ) FN ;
    - u_window.g_slice\[6\].u_slice.u_bank_b.u_ram fakeram_256x128 + FIXED ( 75000 44000 ) N ;
    - u_window.g_slice\[7\].u_slice.u_bank_a.u_ram fakeram_256x128 + FIXED ( 79000 44000 ) FN ;
    - u_window.g_slice\[7\].u_slice.u_bank_b.u_ram fakeram_256x128 + FIXED ( 97000 44000 ) N ;
    - u_lookup.stage_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14000 61400 ) N ;
    - u_lookup.stage_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 16160 61400 ) N ;
    - scan_in_16_buffer BUFx2_ASAP7_75t_R + PLACED ( 18320 61400 ) N ;
    - u_hub.u_sync_wake.meta_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 18860 61400 ) N ;
    - u_hub.u_sync_wake.sync_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21020 61400 ) N ;
    - u_landing.land_valid\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 23180 61400 ) N ;
    - scan_in_17_buffer BUFx2_ASAP7_75t_R + PLACED ( 25340 61400 ) N ;
    - u_arbiter.rr_ptr\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 25880 61400 ) N ;
    - scan_in_18_buffer BUFx2_ASAP7_75t_R + PLACED ( 28040 61400 ) N ;
    - u_verdict.m_verdict_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 28580 61400 ) N ;
    - scan_in_19_buffer BUFx2_ASAP7_75t_R + PLACED ( 30740 61400 ) N ;
    - u_ahb.hrdata_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 31280 61400 ) N ;
    - scan_in_20_buffer BUFx2_ASAP7_75t_R + PLACED ( 33440 61400 ) N ;
    - u_hub.u_reset_sync.stage_q$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 14000 61130 ) N ;
    - u_hub.u_reset_sync.release_q$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 16160 61130 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2000 61400 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 111000 61400 ) N ;
END COMPONENTS
PINS 89 ;
    - s0_axis_tvalid + NET s0_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 117958 ) N ;
    - s0_axis_tdata[0] + NET s0_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3576 117958 ) N ;
    - clk_rx0 + NET clk_rx0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4152 117958 ) N ;
    - rst_rx0_n + NET rst_rx0_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4728 117958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5304 117958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5880 117958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6456 117958 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7032 117958 ) N ;
    - s1_axis_tvalid + NET s1_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33000 117958 ) N ;
    - s1_axis_tdata[0] + NET s1_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33576 117958 ) N ;
    - clk_rx1 + NET clk_rx1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34152 117958 ) N ;
    - rst_rx1_n + NET rst_rx1_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34728 117958 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35304 117958 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35880 117958 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36456 117958 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37032 117958 ) N ;
    - s2_axis_tvalid + NET s2_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63000 117958 ) N ;
    - s2_axis_tdata[0] + NET s2_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63576 117958 ) N ;
    - clk_rx2 + NET clk_rx2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64152 117958 ) N ;
    - rst_rx2_n + NET rst_rx2_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64728 117958 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65304 117958 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65880 117958 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66456 117958 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 67032 117958 ) N ;
    - s3_axis_tvalid + NET s3_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 93000 117958 ) N ;
    - s3_axis_tdata[0] + NET s3_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 93576 117958 ) N ;
    - clk_rx3 + NET clk_rx3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 94152 117958 ) N ;
    - rst_rx3_n + NET rst_rx3_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 94728 117958 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 95304 117958 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 95880 117958 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 96456 117958 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 97032 117958 ) N ;
    - s4_axis_tvalid + NET s4_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 42 ) N ;
    - s4_axis_tdata[0] + NET s4_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3576 42 ) N ;
    - clk_rx4 + NET clk_rx4 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4152 42 ) N ;
    - rst_rx4_n + NET rst_rx4_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4728 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5304 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5880 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6456 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7032 42 ) N ;
    - s5_axis_tvalid + NET s5_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33000 42 ) N ;
    - s5_axis_tdata[0] + NET s5_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33576 42 ) N ;
    - clk_rx5 + NET clk_rx5 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34152 42 ) N ;
    - rst_rx5_n + NET rst_rx5_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34728 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35304 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35880 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36456 42 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37032 42 ) N ;
    - s6_axis_tvalid + NET s6_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63000 42 ) N ;
    - s6_axis_tdata[0] + NET s6_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63576 42 ) N ;
    - clk_rx6 + NET clk_rx6 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64152 42 ) N ;
    - rst_rx6_n + NET rst_rx6_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64728 42 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65304 42 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65880 42 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66456 42 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 67032 42 ) N ;
    - s7_axis_tvalid + NET s7_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 93000 42 ) N ;
    - s7_axis_tdata[0] + NET s7_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 93576 42 ) N ;
    - clk_rx7 + NET clk_rx7 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 94152 42 ) N ;
    - rst_rx7_n + NET rst_rx7_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 94728 42 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 95304 42 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 95880 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 96456 42 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 97032 42 ) N ;
    - m_verdict_valid + NET m_verdict_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 113958 56000 ) N ;
    - m_verdict_ready + NET m_verdict_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 113958 56576 ) N ;
    - m_verdict_data[0] + NET m_verdict_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 113958 57152 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 113958 57728 ) N ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 113958 58304 ) N ;
    - haddr[0] + NET haddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 113958 58880 ) N ;
    - hrdata[0] + NET hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 113958 59456 ) N ;
    - hready + NET hready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 113958 60032 ) N ;
    - hreadyout + NET hreadyout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 113958 60608 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 113958 61184 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 113958 61760 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 59000 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60576 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 61152 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 61728 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62304 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62880 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 63456 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 64032 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 64608 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 65184 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 65760 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -57000 ) ( 800 57000 )
        + FIXED ( 20000 59000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -57000 ) ( 800 57000 )
        + FIXED ( 30000 59000 ) N ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 22000 86000 ) ( 32000 116000 ) ;
    - PLACEMENT RECT ( 52000 86000 ) ( 62000 116000 ) ;
    - PLACEMENT RECT ( 82000 86000 ) ( 92000 116000 ) ;
    - PLACEMENT RECT ( 22000 2000 ) ( 32000 32000 ) ;
    - PLACEMENT RECT ( 52000 2000 ) ( 62000 32000 ) ;
    - PLACEMENT RECT ( 82000 2000 ) ( 92000 32000 ) ;
END BLOCKAGES
NETS 53 ;
    - clk_core ( u_lookup.stage_q\[0\]$_DFF_P_ CLK ) ( u_lookup.stage_q\[1\]$_DFF_P_ CLK ) ( u_hub.u_sync_wake.meta_q\[0\]$_DFF_P_ CLK ) ( u_hub.u_sync_wake.sync_q\[0\]$_DFF_P_ CLK ) ( u_landing.land_valid\[0\]$_DFF_P_ CLK ) ( u_arbiter.rr_ptr\[0\]$_DFF_P_ CLK ) ( u_verdict.m_verdict_valid$_DFF_P_ CLK ) ( u_hub.u_reset_sync.stage_q$_DFF_PN0_ CLK ) ( u_hub.u_reset_sync.release_q$_DFF_PN0_ CLK ) ( PIN clk_core ) + USE SIGNAL ;
    - hclk ( u_ahb.hrdata_q\[0\]$_DFF_P_ CLK ) ( PIN hclk ) + USE SIGNAL ;
    - scan_en ( u_lookup.stage_q\[0\]$_DFF_P_ SE ) ( u_lookup.stage_q\[1\]$_DFF_P_ SE ) ( u_hub.u_sync_wake.meta_q\[0\]$_DFF_P_ SE ) ( u_hub.u_sync_wake.sync_q\[0\]$_DFF_P_ SE ) ( u_landing.land_valid\[0\]$_DFF_P_ SE ) ( u_arbiter.rr_ptr\[0\]$_DFF_P_ SE ) ( u_verdict.m_verdict_valid$_DFF_P_ SE ) ( u_ahb.hrdata_q\[0\]$_DFF_P_ SE ) ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_port0 scan_in_rx ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_port5 scan_in_rx ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_port5 scan_in_core ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_port6 scan_in_rx ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_port6 scan_in_core ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_port7 scan_in_rx ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_port7 scan_in_core ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( scan_in_16_buffer A ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( scan_in_17_buffer A ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( scan_in_18_buffer A ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( scan_in_19_buffer A ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_port0 scan_in_core ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( scan_in_20_buffer A ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_port1 scan_in_rx ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_port1 scan_in_core ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_port2 scan_in_rx ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_port2 scan_in_core ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_port3 scan_in_rx ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_port3 scan_in_core ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_port4 scan_in_rx ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_port4 scan_in_core ) + USE SIGNAL ;
    - scan_in_16_buffer_out ( scan_in_16_buffer Y ) ( u_lookup.stage_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in_17_buffer_out ( scan_in_17_buffer Y ) ( u_hub.u_sync_wake.meta_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in_18_buffer_out ( scan_in_18_buffer Y ) ( u_arbiter.rr_ptr\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in_19_buffer_out ( scan_in_19_buffer Y ) ( u_verdict.m_verdict_valid$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in_20_buffer_out ( scan_in_20_buffer Y ) ( u_ahb.hrdata_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_link_2 ( u_lookup.stage_q\[0\]$_DFF_P_ QN ) ( u_lookup.stage_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_link_8 ( u_hub.u_sync_wake.meta_q\[0\]$_DFF_P_ QN ) ( u_hub.u_sync_wake.sync_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_link_9 ( u_hub.u_sync_wake.sync_q\[0\]$_DFF_P_ QN ) ( u_landing.land_valid\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( u_port0 scan_out_rx ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[10] ( u_port5 scan_out_rx ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_out[11] ( u_port5 scan_out_core ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_out[12] ( u_port6 scan_out_rx ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_out[13] ( u_port6 scan_out_core ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_out[14] ( u_port7 scan_out_rx ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_out[15] ( u_port7 scan_out_core ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_out[16] ( u_lookup.stage_q\[1\]$_DFF_P_ QN ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - scan_out[17] ( u_landing.land_valid\[0\]$_DFF_P_ QN ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_out[18] ( u_arbiter.rr_ptr\[0\]$_DFF_P_ QN ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_out[19] ( u_verdict.m_verdict_valid$_DFF_P_ QN ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - scan_out[1] ( u_port0 scan_out_core ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[20] ( u_ahb.hrdata_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - scan_out[2] ( u_port1 scan_out_rx ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( u_port1 scan_out_core ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( u_port2 scan_out_rx ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( u_port2 scan_out_core ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( u_port3 scan_out_rx ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( u_port3 scan_out_core ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_out[8] ( u_port4 scan_out_rx ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_out[9] ( u_port4 scan_out_core ) ( PIN scan_out[9] ) + USE SIGNAL ;
END NETS
END DESIGN
