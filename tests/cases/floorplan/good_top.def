# Deliberate test input for the floorplan check, not a design view.
# A top excerpt that meets every top target: the base of the top cases.
# Its M7 TRACKS X lines are written by tests/floorplan/good_top_tracks.py.
# level: atc_top
# args: --slice-lef tests/cases/floorplan/atc_slice_outline.lef
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 256500 307800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4710 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 306450 FS DO 4710 BY 1 STEP 54 0 ;
TRACKS X 16 DO 717 STEP 192 LAYER M7 ;
TRACKS X 80 DO 619 STEP 192 LAYER M7 ;
TRACKS X 119120 DO 30 STEP 192 LAYER M7 ;
TRACKS X 125072 DO 673 STEP 192 LAYER M7 ;
TRACKS X 137872 DO 607 STEP 192 LAYER M7 ;
TRACKS X 118992 DO 1 STEP 64 LAYER M7 ;
TRACKS X 119184 DO 1 STEP 64 LAYER M7 ;
TRACKS X 119376 DO 1 STEP 64 LAYER M7 ;
TRACKS X 119568 DO 1 STEP 64 LAYER M7 ;
TRACKS X 124944 DO 1 STEP 64 LAYER M7 ;
TRACKS X 125136 DO 1 STEP 64 LAYER M7 ;
TRACKS X 125328 DO 1 STEP 64 LAYER M7 ;
TRACKS X 125520 DO 1 STEP 64 LAYER M7 ;
TRACKS X 131088 DO 1 STEP 64 LAYER M7 ;
TRACKS X 131280 DO 1 STEP 64 LAYER M7 ;
TRACKS X 131472 DO 1 STEP 64 LAYER M7 ;
TRACKS X 137040 DO 1 STEP 64 LAYER M7 ;
TRACKS X 137232 DO 1 STEP 64 LAYER M7 ;
TRACKS X 137424 DO 1 STEP 64 LAYER M7 ;
TRACKS X 137616 DO 1 STEP 64 LAYER M7 ;
TRACKS X 254480 DO 1 STEP 64 LAYER M7 ;
TRACKS X 254608 DO 1 STEP 64 LAYER M7 ;
TRACKS X 254864 DO 1 STEP 64 LAYER M7 ;
TRACKS X 254992 DO 1 STEP 64 LAYER M7 ;
TRACKS X 255248 DO 1 STEP 64 LAYER M7 ;
TRACKS X 255376 DO 1 STEP 64 LAYER M7 ;
TRACKS X 255632 DO 1 STEP 64 LAYER M7 ;
TRACKS X 255760 DO 1 STEP 64 LAYER M7 ;
TRACKS X 256016 DO 1 STEP 64 LAYER M7 ;
TRACKS X 256144 DO 1 STEP 64 LAYER M7 ;
TRACKS X 256400 DO 1 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 4809 STEP 64 LAYER M7 ;
COMPONENTS 18 ;
    - u_slice_0 atc_slice + FIXED ( 2592 151200 ) N ;
    - u_slice_1 atc_slice + FIXED ( 149472 151200 ) FN ;
    - u_slice_2 atc_slice + FIXED ( 2592 12960 ) FS ;
    - u_slice_3 atc_slice + FIXED ( 149472 12960 ) S ;
    - u_sensor droop_sensor + FIXED ( 113280 138880 ) N ;
    - u_miss_table.u_ram_a.u_ram fakeram7_128x64 + FIXED ( 131328 50760 ) N ;
    - u_miss_table.u_ram_b.u_ram fakeram7_128x64 + FIXED ( 131328 74520 ) N ;
    - u_client_0.g0 NAND2x1_ASAP7_75t_R + PLACED ( 60000 290000 ) N ;
    - u_client_7.g0 NAND2x1_ASAP7_75t_R + PLACED ( 200000 290000 ) N ;
    - u_ats_parser.g0 NAND2x1_ASAP7_75t_R + PLACED ( 50000 5400 ) N ;
    - u_ahb_slave.g0 NAND2x1_ASAP7_75t_R + PLACED ( 200000 5400 ) N ;
    - u_miss_table.g0 NAND2x1_ASAP7_75t_R + PLACED ( 110000 30240 ) N ;
    - u_miss_table.g1 NAND2x1_ASAP7_75t_R + PLACED ( 110000 60480 ) N ;
    - u_ordering.g0 NAND2x1_ASAP7_75t_R + PLACED ( 110000 86400 ) N ;
    - u_ordering.g1 NAND2x1_ASAP7_75t_R + PLACED ( 110000 110160 ) N ;
    - u_req_xbar.g0 NAND2x1_ASAP7_75t_R + PLACED ( 128000 200070 ) N ;
    - u_core_regs.f0 SDFHx1_ASAP7_75t_R + PLACED ( 115000 120150 ) N ;
    - u_ahb_slave.f0 SDFHx1_ASAP7_75t_R + PLACED ( 120000 120150 ) N ;
END COMPONENTS
PINS 11 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 128000 307800 ) N ;
    - cl_req_valid[0] + NET cl_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 130000 307800 ) N ;
    - ats_in_valid + NET ats_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120000 0 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 122000 0 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 124000 0 ) N ;
    - sns_alarm + NET sns_alarm + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 256500 100000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 150000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 151000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 152000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 153000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 154000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 109280 134880 ) ( 147280 172880 ) ;
END BLOCKAGES
REGIONS 1 ;
    - crossbar ( 107136 172880 ) ( 149472 282960 ) + TYPE FENCE ;
END REGIONS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( u_slice_0 core_clk ) ( u_slice_1 core_clk ) ( u_slice_2 core_clk ) ( u_slice_3 core_clk ) ( u_core_regs.f0 CLK ) ( u_ahb_slave.f0 CLK ) + USE SIGNAL ;
    - fabric_clk ( PIN fabric_clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice_0 scan_in[0] ) + USE SIGNAL ;
    - slice_0_scan_out_0 ( u_slice_0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core_regs.f0 SI ) + USE SIGNAL ;
    - core_regs_q ( u_core_regs.f0 QN ) ( u_ahb_slave.f0 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_ahb_slave.f0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
