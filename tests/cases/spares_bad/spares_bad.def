VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - spare_south_TIELOx1_0 TIELOx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - spare_south_AND2x2_0 AND2x2_ASAP7_75t_L + PLACED ( 1216 1080 ) N ;
    - spare_south_NAND2x1_1 NAND2x1_ASAP7_75t_L + PLACED ( 1594 1080 ) N ;
    - spare_south_INVx1_2 INVx1_ASAP7_75t_L + PLACED ( 1972 1080 ) N ;
    - spare_south_SDFHx1_3 SDFHx1_ASAP7_75t_L + PLACED ( 1000 1350 ) FS ;
    - u_status_counters.frame_load\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 1350 ) FS ;
    - _000001_ INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 3036 0 ) N ;
END PINS
NETS 5 ;
    - spare_south_tie_0 ( spare_south_TIELOx1_0 L ) ( spare_south_AND2x2_0 A ) ( spare_south_AND2x2_0 B )
      ( spare_south_NAND2x1_1 A ) ( spare_south_INVx1_2 A ) ( spare_south_SDFHx1_3 D )
      ( spare_south_SDFHx1_3 SE ) ( spare_south_SDFHx1_3 SI ) + USE SIGNAL ;
    - clk ( PIN clk ) ( spare_south_SDFHx1_3 CLK ) ( u_status_counters.frame_load\[0\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - _045193_ ( spare_south_INVx1_2 Y ) ( u_status_counters.frame_load\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - _045194_ ( _000001_ Y ) ( u_status_counters.frame_load\[0\]$_DFFE_PP_ SE ) + USE SIGNAL ;
    - _045195_ ( u_status_counters.frame_load\[0\]$_DFFE_PP_ SI ) ( _000001_ A ) + USE SIGNAL ;
END NETS
END DESIGN
