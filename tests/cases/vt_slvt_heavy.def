# Generated test input for the threshold flavor check: 4 of 10 standard cells
# are SLVT (40%), while the SLVT taps, filler and macro must be left out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 15 ;
    - tap_0 TAPCELL_ASAP7_75t_SL + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_SL + FIXED ( 0 1080 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - fill_1 DECAPx2_ASAP7_75t_SL + PLACED ( 1200 0 ) N ;
    - u_macro fakeram_256x64 + FIXED ( 5000 5000 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_inv_1 INVx2_ASAP7_75t_SL + PLACED ( 2500 0 ) N ;
    - u_nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 3500 0 ) N ;
    - u_inv_2 INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) FS ;
    - u_nand_1 NAND2x1_ASAP7_75t_L + PLACED ( 2500 1080 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 3500 1080 ) FS ;
    - u_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 4000 1080 ) FS ;
    - u_icg_0 ICGx1_ASAP7_75t_R + PLACED ( 4500 1080 ) FS ;
END COMPONENTS
END DESIGN
