VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cckrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 204360 180360 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3704 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3704 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_tap_ram.u_macro fakeram7_64x256 + FIXED ( 60000 100000 ) E ;
    - g_pat_ram\[0\].u_ram.u_macro fakeram7_64x256 + FIXED ( 2160 2000 ) FN ;
    - u_reg_file.ctrl_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 120000 50000 ) N ;
    - u_reg_file.ctrl_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 121350 50000 ) N ;
    - u_pt_pipe.stage1_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 130000 50000 ) N ;
END COMPONENTS
PINS 7 ;
    - pt_in[0] + NET pt_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 50000 180325 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 90000 35 ) N ;
    - bus_clk + NET bus_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 120000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 95000 35 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 100000 35 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -20 ) ( 20 20 )
        + PLACED ( 105000 35 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 110000 35 ) N ;
END PINS
NETS 7 ;
    - cfg_clk ( PIN cfg_clk ) ( u_reg_file.ctrl_q\[0\]$_DFF_P_ CLK ) ( u_reg_file.ctrl_q\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - bus_clk ( PIN bus_clk ) ( u_pt_pipe.stage1_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_reg_file.ctrl_q\[0\]$_DFF_P_ SE ) ( u_reg_file.ctrl_q\[1\]$_DFF_P_ SE ) ( u_pt_pipe.stage1_q\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_reg_file.ctrl_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - n1 ( u_reg_file.ctrl_q\[0\]$_DFF_P_ QN ) ( u_pt_pipe.stage1_q\[0\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M8 ( 120000 50000 ) ( 130000 * ) ;
    - n2 ( u_pt_pipe.stage1_q\[0\]$_DFF_P_ QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - n3 ( u_reg_file.ctrl_q\[1\]$_DFF_P_ QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
END NETS
END DESIGN
