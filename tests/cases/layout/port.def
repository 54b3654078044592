VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedup_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 12 STEP 54 270 ;
VIAS 1 ;
    - via5_6 + RECT M5 ( -60 -60 ) ( 60 60 ) + RECT V5 ( -12 -12 ) ( 12 12 ) + RECT M6 ( -60 -144 ) ( 60 144 ) ;
END VIAS
COMPONENTS 24 ;
    - u_input/beat_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_input/beat_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u_fifo/u_sync_flush_ack/meta_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - u_fifo/u_sync_flush_ack/sync_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 1350 ) N ;
    - u_input/beat_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_input/beat_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
    - u_input/beat_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - u_core_side/sig_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 1890 ) N ;
    - u_core_side/u_sync_flush_req/meta_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_core_side/u_sync_flush_req/sync_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - u_core_side/sig_data\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - u_core_side/sig_data\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 2430 ) N ;
    - u_core_side/sig_data\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - u_core_side/sig_data\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 2700 ) N ;
    - u_rx_reset/stage_q$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - u_rx_reset/release_q$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 2700 3240 ) N ;
    - u_core_reset/stage_q$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 1080 3510 ) N ;
    - u_core_reset/release_q$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 2700 3510 ) N ;
    - scan_in_rx_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
    - scan_in_core_buffer BUFx2_ASAP7_75t_R + PLACED ( 1620 3780 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 4212 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 4212 4050 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 3780 2430 ) N ;
END COMPONENTS
PINS 23 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 576 42 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 864 42 ) N ;
    - s_axis_tready + NET s_axis_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1152 42 ) N ;
    - clk_rx + NET clk_rx + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1440 42 ) N ;
    - rst_rx_n + NET rst_rx_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1728 42 ) N ;
    - sig_valid + NET sig_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 576 5358 ) N ;
    - sig_ready + NET sig_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 864 5358 ) N ;
    - sig_data[0] + NET sig_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1152 5358 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1440 5358 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1728 5358 ) N ;
    - core_wake + NET core_wake + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2016 5358 ) N ;
    - flush_req_rx + NET flush_req_rx + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2304 5358 ) N ;
    - flush_busy_core + NET flush_busy_core + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2592 5358 ) N ;
    - cfg_strip_en + NET cfg_strip_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2880 5358 ) N ;
    - evt_packet + NET evt_packet + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3168 5358 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3456 5358 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3744 5358 ) N ;
    - scan_in_rx + NET scan_in_rx + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4032 5358 ) N ;
    - scan_out_rx + NET scan_out_rx + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4320 5358 ) N ;
    - scan_in_core + NET scan_in_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4608 5358 ) N ;
    - scan_out_core + NET scan_out_core + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4896 5358 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -1620 -144 ) ( 1620 144 )
        + FIXED ( 2700 2000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -1620 -144 ) ( 1620 144 )
        + FIXED ( 2700 4700 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 2000 ) ( 4320 2000 )
      NEW M6 0 + SHAPE STRIPE ( 2700 2000 ) via5_6 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 4700 ) ( 4320 4700 ) ;
END SPECIALNETS
NETS 22 ;
    - clk_core ( u_core_side/sig_data\[0\]$_DFFE_PP_ CLK ) ( u_core_side/u_sync_flush_req/meta_q$_DFF_P_ CLK ) ( u_core_side/u_sync_flush_req/sync_q$_DFF_P_ CLK ) ( u_core_side/sig_data\[1\]$_DFFE_PP_ CLK ) ( u_core_side/sig_data\[2\]$_DFFE_PP_ CLK ) ( u_core_side/sig_data\[3\]$_DFFE_PP_ CLK ) ( u_core_side/sig_data\[4\]$_DFFE_PP_ CLK ) ( PIN clk_core ) ( u_core_reset/stage_q$_DFF_PN0_ CLK ) ( u_core_reset/release_q$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - clk_rx ( u_input/beat_q\[0\]$_DFF_P_ CLK ) ( u_input/beat_q\[1\]$_DFF_P_ CLK ) ( u_fifo/u_sync_flush_ack/meta_q$_DFF_P_ CLK ) ( u_fifo/u_sync_flush_ack/sync_q$_DFF_P_ CLK ) ( u_input/beat_q\[2\]$_DFF_P_ CLK ) ( u_input/beat_q\[3\]$_DFF_P_ CLK ) ( u_input/beat_q\[4\]$_DFF_P_ CLK ) ( PIN clk_rx ) ( u_rx_reset/stage_q$_DFF_PN0_ CLK ) ( u_rx_reset/release_q$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_input/beat_q\[0\]$_DFF_P_ D ) + ROUTED M2 ( 576 42 ) ( 576 1215 ) NEW M3 ( 576 1215 ) ( 1200 1215 ) + USE SIGNAL ;
    - scan_en ( u_input/beat_q\[0\]$_DFF_P_ SE ) ( u_input/beat_q\[1\]$_DFF_P_ SE ) ( u_fifo/u_sync_flush_ack/meta_q$_DFF_P_ SE ) ( u_fifo/u_sync_flush_ack/sync_q$_DFF_P_ SE ) ( u_input/beat_q\[2\]$_DFF_P_ SE ) ( u_input/beat_q\[3\]$_DFF_P_ SE ) ( u_input/beat_q\[4\]$_DFF_P_ SE ) ( u_core_side/sig_data\[0\]$_DFFE_PP_ SE ) ( u_core_side/u_sync_flush_req/meta_q$_DFF_P_ SE ) ( u_core_side/u_sync_flush_req/sync_q$_DFF_P_ SE ) ( u_core_side/sig_data\[1\]$_DFFE_PP_ SE ) ( u_core_side/sig_data\[2\]$_DFFE_PP_ SE ) ( u_core_side/sig_data\[3\]$_DFFE_PP_ SE ) ( u_core_side/sig_data\[4\]$_DFFE_PP_ SE ) ( PIN scan_en ) + USE SIGNAL ;
    - scan_in_core ( PIN scan_in_core ) ( scan_in_core_buffer A ) + USE SIGNAL ;
    - scan_in_core_buffer_out ( scan_in_core_buffer Y ) ( u_core_side/sig_data\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_in_rx ( PIN scan_in_rx ) ( scan_in_rx_buffer A ) + USE SIGNAL ;
    - scan_in_rx_buffer_out ( scan_in_rx_buffer Y ) ( u_input/beat_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_link_13 ( u_core_side/sig_data\[0\]$_DFFE_PP_ QN ) ( u_core_side/u_sync_flush_req/meta_q$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_link_14 ( u_core_side/u_sync_flush_req/meta_q$_DFF_P_ QN ) ( u_core_side/u_sync_flush_req/sync_q$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_link_15 ( u_core_side/u_sync_flush_req/sync_q$_DFF_P_ QN ) ( u_core_side/sig_data\[1\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_link_16 ( u_core_side/sig_data\[1\]$_DFFE_PP_ QN ) ( u_core_side/sig_data\[2\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_link_17 ( u_core_side/sig_data\[2\]$_DFFE_PP_ QN ) ( u_core_side/sig_data\[3\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_link_18 ( u_core_side/sig_data\[3\]$_DFFE_PP_ QN ) ( u_core_side/sig_data\[4\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_link_2 ( u_input/beat_q\[0\]$_DFF_P_ QN ) ( u_input/beat_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_link_3 ( u_input/beat_q\[1\]$_DFF_P_ QN ) ( u_fifo/u_sync_flush_ack/meta_q$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_link_4 ( u_fifo/u_sync_flush_ack/meta_q$_DFF_P_ QN ) ( u_fifo/u_sync_flush_ack/sync_q$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_link_5 ( u_fifo/u_sync_flush_ack/sync_q$_DFF_P_ QN ) ( u_input/beat_q\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_link_6 ( u_input/beat_q\[2\]$_DFF_P_ QN ) ( u_input/beat_q\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_link_7 ( u_input/beat_q\[3\]$_DFF_P_ QN ) ( u_input/beat_q\[4\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out_core ( u_core_side/sig_data\[4\]$_DFFE_PP_ QN ) ( PIN scan_out_core ) + USE SIGNAL ;
    - scan_out_rx ( u_input/beat_q\[4\]$_DFF_P_ QN ) ( PIN scan_out_rx ) + USE SIGNAL ;
END NETS
END DESIGN
