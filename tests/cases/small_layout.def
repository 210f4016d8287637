# Small layout with a third of its core clock flops ungated
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN velourite_llx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 330 BY 1 STEP 54 0 ;
TRACKS X 116 DO 249 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 249 STEP 80 LAYER Pad ;
TRACKS X 116 DO 249 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 249 STEP 80 LAYER M9 ;
TRACKS X 116 DO 249 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 249 STEP 80 LAYER M8 ;
TRACKS X 16 DO 313 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M7 ;
TRACKS X 60 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M6 ;
TRACKS X 12 DO 417 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 417 STEP 48 LAYER M5 ;
TRACKS X 45 DO 554 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 417 STEP 48 LAYER M4 ;
TRACKS X 9 DO 556 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 556 STEP 36 LAYER M3 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 74 STEP 270 LAYER M2 ;
TRACKS X 9 DO 556 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 556 STEP 36 LAYER M1 ;
COMPONENTS 43 ;
    - u_clock_ctrl.ctrl_inv INVx1_ASAP7_75t_L + PLACED ( 11178 3240 ) N ;
    - u_clock_ctrl.ctrl_on DFFHQNx1_ASAP7_75t_L + PLACED ( 10746 2970 ) FS ;
    - u_clock_ctrl.fifo_inv INVx1_ASAP7_75t_L + PLACED ( 11124 3780 ) N ;
    - u_clock_ctrl.fifo_on DFFHQNx1_ASAP7_75t_L + PLACED ( 10638 4860 ) N ;
    - u_clock_ctrl.gen_inv INVx1_ASAP7_75t_L + PLACED ( 8640 1890 ) FS ;
    - u_clock_ctrl.gen_on DFFHQNx1_ASAP7_75t_L + PLACED ( 8532 1350 ) FS ;
    - u_clock_ctrl.hold_q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10584 1890 ) FS ;
    - u_clock_ctrl.hold_q\[1\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10638 1620 ) N ;
    - u_clock_ctrl.hold_q\[2\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10692 2160 ) N ;
    - u_clock_ctrl.hold_q\[3\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10692 1350 ) FS ;
    - u_clock_ctrl.hold_q\[4\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10692 1080 ) N ;
    - u_clock_ctrl.rx_inv INVx1_ASAP7_75t_L + PLACED ( 9666 5130 ) FS ;
    - u_clock_ctrl.rx_on DFFHQNx1_ASAP7_75t_L + PLACED ( 9018 4320 ) N ;
    - u_clock_ctrl.tx_inv INVx1_ASAP7_75t_L + PLACED ( 9342 3240 ) N ;
    - u_clock_ctrl.tx_on DFFHQNx1_ASAP7_75t_L + PLACED ( 8424 2970 ) FS ;
    - u_core_clock_mux.u_mux AO22x2_ASAP7_75t_L + PLACED ( 9936 1620 ) N ;
    - u_core_clock_mux.u_select_inv INVx1_ASAP7_75t_L + PLACED ( 9720 1350 ) FS ;
    - u_ctrl.data_q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11286 2700 ) N ;
    - u_ctrl.data_q\[1\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11610 2430 ) FS ;
    - u_ctrl.data_q\[2\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11772 2160 ) N ;
    - u_ctrl.data_q\[3\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11826 1890 ) FS ;
    - u_fifo.data_q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10962 4590 ) FS ;
    - u_fifo.data_q\[1\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11340 4320 ) N ;
    - u_fifo.data_q\[2\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11502 4050 ) FS ;
    - u_fifo.data_q\[3\] DFFHQNx1_ASAP7_75t_L + PLACED ( 11502 3780 ) N ;
    - u_gate_ctrl.u_icg ICGx2_ASAP7_75t_L + PLACED ( 10584 2430 ) FS ;
    - u_gate_fifo.u_icg ICGx2_ASAP7_75t_L + PLACED ( 10476 4050 ) FS ;
    - u_gate_gen.u_icg ICGx2_ASAP7_75t_L + PLACED ( 8694 1080 ) N ;
    - u_gate_rx.u_icg ICGx2_ASAP7_75t_L + PLACED ( 9612 3780 ) N ;
    - u_gate_tx.u_icg ICGx2_ASAP7_75t_L + PLACED ( 8640 2700 ) N ;
    - u_gen.data_q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8532 2430 ) FS ;
    - u_gen.data_q\[1\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8748 1620 ) N ;
    - u_gen.data_q\[2\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8802 1890 ) FS ;
    - u_gen.data_q\[3\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8802 2160 ) N ;
    - u_out_buf BUFx2_ASAP7_75t_L + PLACED ( 10422 1350 ) FS ;
    - u_rx.data_q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9288 4590 ) FS ;
    - u_rx.data_q\[1\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9558 4860 ) N ;
    - u_rx.data_q\[2\] DFFHQNx1_ASAP7_75t_L + PLACED ( 9990 5130 ) FS ;
    - u_rx.data_q\[3\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10260 4320 ) N ;
    - u_tx.data_q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8262 3240 ) N ;
    - u_tx.data_q\[1\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8424 3510 ) FS ;
    - u_tx.data_q\[2\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8532 3780 ) N ;
    - u_tx.data_q\[3\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8802 4050 ) FS ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10284 42 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9996 42 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10188 42 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10092 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9900 42 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9804 42 ) N ;
END PINS
NETS 48 ;
    - core_clk ( PIN core_clk ) ( u_core_clock_mux.u_mux A1 ) + USE SIGNAL ;
    - core_root ( u_gate_tx.u_icg CLK ) ( u_gate_rx.u_icg CLK ) ( u_gate_gen.u_icg CLK ) ( u_gate_fifo.u_icg CLK ) ( u_gate_ctrl.u_icg CLK ) ( u_core_clock_mux.u_mux Y ) ( u_clock_ctrl.tx_on CLK )
      ( u_clock_ctrl.rx_on CLK ) ( u_clock_ctrl.hold_q\[4\] CLK ) ( u_clock_ctrl.hold_q\[3\] CLK ) ( u_clock_ctrl.hold_q\[2\] CLK ) ( u_clock_ctrl.hold_q\[1\] CLK ) ( u_clock_ctrl.hold_q\[0\] CLK ) ( u_clock_ctrl.gen_on CLK ) ( u_clock_ctrl.fifo_on CLK )
      ( u_clock_ctrl.ctrl_on CLK ) + USE SIGNAL ;
    - ctrl_clk ( u_gate_ctrl.u_icg GCLK ) ( u_ctrl.data_q\[3\] CLK ) ( u_ctrl.data_q\[2\] CLK ) ( u_ctrl.data_q\[1\] CLK ) ( u_ctrl.data_q\[0\] CLK ) + USE SIGNAL ;
    - ctrl_on ( u_gate_ctrl.u_icg ENA ) ( u_clock_ctrl.ctrl_inv Y ) + USE SIGNAL ;
    - ctrl_on_n ( u_clock_ctrl.ctrl_on QN ) ( u_clock_ctrl.ctrl_inv A ) + USE SIGNAL ;
    - d0 ( u_gen.data_q\[1\] D ) ( u_gen.data_q\[0\] QN ) + USE SIGNAL ;
    - d1 ( u_gen.data_q\[2\] D ) ( u_gen.data_q\[1\] QN ) + USE SIGNAL ;
    - d10 ( u_rx.data_q\[3\] D ) ( u_rx.data_q\[2\] QN ) + USE SIGNAL ;
    - d11 ( u_rx.data_q\[3\] QN ) ( u_fifo.data_q\[0\] D ) ( u_clock_ctrl.fifo_on D ) + USE SIGNAL ;
    - d12 ( u_fifo.data_q\[1\] D ) ( u_fifo.data_q\[0\] QN ) + USE SIGNAL ;
    - d13 ( u_fifo.data_q\[2\] D ) ( u_fifo.data_q\[1\] QN ) + USE SIGNAL ;
    - d14 ( u_fifo.data_q\[3\] D ) ( u_fifo.data_q\[2\] QN ) + USE SIGNAL ;
    - d15 ( u_fifo.data_q\[3\] QN ) ( u_ctrl.data_q\[0\] D ) ( u_clock_ctrl.ctrl_on D ) + USE SIGNAL ;
    - d16 ( u_ctrl.data_q\[1\] D ) ( u_ctrl.data_q\[0\] QN ) + USE SIGNAL ;
    - d17 ( u_ctrl.data_q\[2\] D ) ( u_ctrl.data_q\[1\] QN ) + USE SIGNAL ;
    - d18 ( u_ctrl.data_q\[3\] D ) ( u_ctrl.data_q\[2\] QN ) + USE SIGNAL ;
    - d19 ( u_ctrl.data_q\[3\] QN ) ( u_clock_ctrl.hold_q\[0\] D ) + USE SIGNAL ;
    - d2 ( u_gen.data_q\[3\] D ) ( u_gen.data_q\[2\] QN ) + USE SIGNAL ;
    - d20 ( u_clock_ctrl.hold_q\[1\] D ) ( u_clock_ctrl.hold_q\[0\] QN ) + USE SIGNAL ;
    - d21 ( u_clock_ctrl.hold_q\[2\] D ) ( u_clock_ctrl.hold_q\[1\] QN ) + USE SIGNAL ;
    - d22 ( u_clock_ctrl.hold_q\[3\] D ) ( u_clock_ctrl.hold_q\[2\] QN ) + USE SIGNAL ;
    - d23 ( u_clock_ctrl.hold_q\[4\] D ) ( u_clock_ctrl.hold_q\[3\] QN ) + USE SIGNAL ;
    - d24 ( u_out_buf A ) ( u_clock_ctrl.hold_q\[4\] QN ) + USE SIGNAL ;
    - d3 ( u_tx.data_q\[0\] D ) ( u_gen.data_q\[3\] QN ) ( u_clock_ctrl.tx_on D ) + USE SIGNAL ;
    - d4 ( u_tx.data_q\[1\] D ) ( u_tx.data_q\[0\] QN ) + USE SIGNAL ;
    - d5 ( u_tx.data_q\[2\] D ) ( u_tx.data_q\[1\] QN ) + USE SIGNAL ;
    - d6 ( u_tx.data_q\[3\] D ) ( u_tx.data_q\[2\] QN ) + USE SIGNAL ;
    - d7 ( u_tx.data_q\[3\] QN ) ( u_rx.data_q\[0\] D ) ( u_clock_ctrl.rx_on D ) + USE SIGNAL ;
    - d8 ( u_rx.data_q\[1\] D ) ( u_rx.data_q\[0\] QN ) + USE SIGNAL ;
    - d9 ( u_rx.data_q\[2\] D ) ( u_rx.data_q\[1\] QN ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_gen.data_q\[0\] D ) ( u_clock_ctrl.gen_on D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_out_buf Y ) + USE SIGNAL ;
    - fifo_clk ( u_gate_fifo.u_icg GCLK ) ( u_fifo.data_q\[3\] CLK ) ( u_fifo.data_q\[2\] CLK ) ( u_fifo.data_q\[1\] CLK ) ( u_fifo.data_q\[0\] CLK ) + USE SIGNAL ;
    - fifo_on ( u_gate_fifo.u_icg ENA ) ( u_clock_ctrl.fifo_inv Y ) + USE SIGNAL ;
    - fifo_on_n ( u_clock_ctrl.fifo_on QN ) ( u_clock_ctrl.fifo_inv A ) + USE SIGNAL ;
    - functional_select ( u_core_clock_mux.u_select_inv Y ) ( u_core_clock_mux.u_mux A2 ) + USE SIGNAL ;
    - gen_clk ( u_gen.data_q\[3\] CLK ) ( u_gen.data_q\[2\] CLK ) ( u_gen.data_q\[1\] CLK ) ( u_gen.data_q\[0\] CLK ) ( u_gate_gen.u_icg GCLK ) + USE SIGNAL ;
    - gen_on ( u_gate_gen.u_icg ENA ) ( u_clock_ctrl.gen_inv Y ) + USE SIGNAL ;
    - gen_on_n ( u_clock_ctrl.gen_on QN ) ( u_clock_ctrl.gen_inv A ) + USE SIGNAL ;
    - rx_clk ( u_rx.data_q\[3\] CLK ) ( u_rx.data_q\[2\] CLK ) ( u_rx.data_q\[1\] CLK ) ( u_rx.data_q\[0\] CLK ) ( u_gate_rx.u_icg GCLK ) + USE SIGNAL ;
    - rx_on ( u_gate_rx.u_icg ENA ) ( u_clock_ctrl.rx_inv Y ) + USE SIGNAL ;
    - rx_on_n ( u_clock_ctrl.rx_on QN ) ( u_clock_ctrl.rx_inv A ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) ( u_core_clock_mux.u_mux B1 ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate_tx.u_icg SE ) ( u_gate_rx.u_icg SE ) ( u_gate_gen.u_icg SE ) ( u_gate_fifo.u_icg SE ) ( u_gate_ctrl.u_icg SE ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( u_core_clock_mux.u_select_inv A ) ( u_core_clock_mux.u_mux B2 ) + USE SIGNAL ;
    - tx_clk ( u_tx.data_q\[3\] CLK ) ( u_tx.data_q\[2\] CLK ) ( u_tx.data_q\[1\] CLK ) ( u_tx.data_q\[0\] CLK ) ( u_gate_tx.u_icg GCLK ) + USE SIGNAL ;
    - tx_on ( u_gate_tx.u_icg ENA ) ( u_clock_ctrl.tx_inv Y ) + USE SIGNAL ;
    - tx_on_n ( u_clock_ctrl.tx_on QN ) ( u_clock_ctrl.tx_inv A ) + USE SIGNAL ;
END NETS
END DESIGN
