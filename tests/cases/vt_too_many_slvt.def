VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kluang_ifc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - u_hash.stage_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_hash.stage_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - _10001_ NAND2x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - _10002_ XOR2x1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - _10003_ INVx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - _10004_ BUFx4f_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - u_core_reset.u_stage1 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 0 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 8640 1080 ) N ;
    - u_marker.u_sram_mark.u_mem fakeram7_256x32 + FIXED ( 1000 3000 ) N ;
END COMPONENTS
END DESIGN
