VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - u_tx/r_link SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_tx/r_link2 SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_ana/r_half SDFHx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - u_tx/join NAND2x1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_ana/hold1 BUFx2_ASAP7_75t_R + PLACED ( 7000 2160 ) N ;
    - u_tx/hold2 BUFx2_ASAP7_75t_R + PLACED ( 7000 3240 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 2000 3240 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 6000 4320 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 6000 5400 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_link + NET clk_link + DIRECTION INPUT + USE CLOCK ;
    - clk_half + NET clk_half + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk_link ( PIN clk_link ) ( u_tx/r_link CLK ) ( u_tx/r_link2 CLK ) + USE CLOCK ;
    - clk_half ( PIN clk_half ) ( u_ana/r_half CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_tx/r_link SE ) ( u_tx/r_link2 SE ) ( u_ana/r_half SE ) + USE SIGNAL ;
    - link_q ( u_tx/r_link QN ) ( u_ana/hold1 A ) ( u_tx/join B ) ( u_tx/r_link D ) + USE SIGNAL ;
    - half_d ( u_ana/hold1 Y ) ( u_ana/r_half D ) + USE SIGNAL ;
    - half_q ( u_ana/r_half QN ) ( u_tx/hold2 A ) + USE SIGNAL ;
    - shift ( u_tx/hold2 Y ) ( u_tx/r_link2 SI ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_tx/join A ) ( u_tx/r_link SI ) ( u_ana/r_half SI ) + USE SIGNAL ;
    - joined ( u_tx/join Y ) ( hold3 A ) + USE SIGNAL ;
    - joined_held ( hold3 Y ) ( u_tx/r_link2 D ) + USE SIGNAL ;
    - link2_q ( u_tx/r_link2 QN ) ( hold4 A ) + USE SIGNAL ;
    - out_held ( hold4 Y ) ( hold5 A ) + USE SIGNAL ;
    - data_out ( hold5 Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
