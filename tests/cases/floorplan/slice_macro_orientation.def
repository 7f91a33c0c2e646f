# Deliberate test input for the floorplan check, not a design view.
# Way 0 stands R0, so its pins face the die edge.
# check: macro_orientation
# level: atc_slice
# base: good_slice.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 97200 111780 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1760 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 110430 FS DO 1760 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_array.g_way\[0\].u_ram.u_ram fakeram_256x128 + FIXED ( 1080 25380 ) N ;
    - u_array.g_way\[1\].u_ram.u_ram fakeram_256x128 + FIXED ( 31104 25380 ) N ;
    - u_array.g_way\[2\].u_ram.u_ram fakeram_256x128 + FIXED ( 49248 25380 ) FN ;
    - u_array.g_way\[3\].u_ram.u_ram fakeram_256x128 + FIXED ( 79056 25380 ) N ;
    - u_fill.f0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10080 ) N ;
    - u_fill.f1 SDFHx1_ASAP7_75t_R + PLACED ( 40000 10080 ) N ;
    - u_fill.f2 SDFHx1_ASAP7_75t_R + PLACED ( 60000 10080 ) N ;
    - u_fill.scan_inv INVx1_ASAP7_75t_R + PLACED ( 30000 10080 ) N ;
    - u_fill.g0 NAND2x1_ASAP7_75t_R + PLACED ( 20000 12960 ) N ;
    - u_fill.g1 NAND2x1_ASAP7_75t_R + PLACED ( 25000 12960 ) N ;
    - u_fill.g2 NAND2x1_ASAP7_75t_R + PLACED ( 30000 12960 ) N ;
    - u_fill.g3 NAND2x1_ASAP7_75t_R + PLACED ( 35000 12960 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 97200 40000 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 97200 41000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 97200 42000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 97200 43000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 97200 44000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 97200 45000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 97200 46000 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( u_fill.f0 CLK ) ( u_fill.f1 CLK ) ( u_fill.f2 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fill.f0 SI ) + USE SIGNAL ;
    - f0_q ( u_fill.f0 QN ) ( u_fill.scan_inv A ) ( u_fill.g0 A ) + USE SIGNAL ;
    - scan_inv_y ( u_fill.scan_inv Y ) ( u_fill.f1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_fill.f1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_fill.f2 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_fill.f2 QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_fill.f2 SE ) ( u_fill.f0 SE ) ( u_fill.f1 SE ) + USE SIGNAL ;
END NETS
END DESIGN
