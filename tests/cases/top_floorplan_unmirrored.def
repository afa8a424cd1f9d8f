# Top floorplan cut down to its macros, slice straps, two cells and one pin an interface, with the north-east slice left in R0: read with the kit's technology, LVT cell and fakeram7_128x64 LEFs and top_floorplan_slice.lef, scripts/check_floorplan_top.tcl must fail orientation/north-east alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oce_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 499386 332910 ) ;

COMPONENTS 8 ;
- slice_0 oce_slice + PLACED ( 2160 189000 ) N ;
- slice_1 oce_slice + PLACED ( 327162 189000 ) N ;
- slice_2 oce_slice + PLACED ( 2160 2160 ) FS ;
- slice_3 oce_slice + PLACED ( 327162 2160 ) S ;
- status_0 fakeram7_128x64 + PLACED ( 232092 62370 ) FN ;
- status_1 fakeram7_128x64 + PLACED ( 250540 62370 ) N ;
- spine_flop SDFHx1_ASAP7_75t_L + PLACED ( 249996 166050 ) N ;
- spine_inverter INVx1_ASAP7_75t_L + PLACED ( 252000 166050 ) N ;
END COMPONENTS

PINS 8 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 249000 332868 ) N ;
- ldpc_llr_valid + NET ldpc_llr_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 166008 ) N ;
- fmt_wr_valid + NET fmt_wr_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 499344 166008 ) N ;
- bm_rcv_valid + NET bm_rcv_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 200016 42 ) N ;
- cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 220008 42 ) N ;
- sts_valid + NET sts_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 240000 42 ) N ;
- cross_in[0] + NET cross_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 200016 332868 ) N ;
- cross_out[0] + NET cross_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 260016 42 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 7168 190000 ) ( 7168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 27168 190000 ) ( 27168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 47168 190000 ) ( 47168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 67168 190000 ) ( 67168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 87168 190000 ) ( 87168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 107168 190000 ) ( 107168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 127168 190000 ) ( 127168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 147168 190000 ) ( 147168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 167168 190000 ) ( 167168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 332170 190000 ) ( 332170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 352170 190000 ) ( 352170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 372170 190000 ) ( 372170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 392170 190000 ) ( 392170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 412170 190000 ) ( 412170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 432170 190000 ) ( 432170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 452170 190000 ) ( 452170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 472170 190000 ) ( 472170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 492170 190000 ) ( 492170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 7168 3160 ) ( 7168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 27168 3160 ) ( 27168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 47168 3160 ) ( 47168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 67168 3160 ) ( 67168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 87168 3160 ) ( 87168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 107168 3160 ) ( 107168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 127168 3160 ) ( 127168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 147168 3160 ) ( 147168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 167168 3160 ) ( 167168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 332170 3160 ) ( 332170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 352170 3160 ) ( 352170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 372170 3160 ) ( 372170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 392170 3160 ) ( 392170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 412170 3160 ) ( 412170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 432170 3160 ) ( 432170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 452170 3160 ) ( 452170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 472170 3160 ) ( 472170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 492170 3160 ) ( 492170 142910 )
  ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M7 544 + SHAPE STRIPE ( 17168 190000 ) ( 17168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 37168 190000 ) ( 37168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 57168 190000 ) ( 57168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 77168 190000 ) ( 77168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 97168 190000 ) ( 97168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 117168 190000 ) ( 117168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 137168 190000 ) ( 137168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 157168 190000 ) ( 157168 329750 )
    NEW M7 544 + SHAPE STRIPE ( 342170 190000 ) ( 342170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 362170 190000 ) ( 362170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 382170 190000 ) ( 382170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 402170 190000 ) ( 402170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 422170 190000 ) ( 422170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 442170 190000 ) ( 442170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 462170 190000 ) ( 462170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 482170 190000 ) ( 482170 329750 )
    NEW M7 544 + SHAPE STRIPE ( 17168 3160 ) ( 17168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 37168 3160 ) ( 37168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 57168 3160 ) ( 57168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 77168 3160 ) ( 77168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 97168 3160 ) ( 97168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 117168 3160 ) ( 117168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 137168 3160 ) ( 137168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 157168 3160 ) ( 157168 142910 )
    NEW M7 544 + SHAPE STRIPE ( 342170 3160 ) ( 342170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 362170 3160 ) ( 362170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 382170 3160 ) ( 382170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 402170 3160 ) ( 402170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 422170 3160 ) ( 422170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 442170 3160 ) ( 442170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 462170 3160 ) ( 462170 142910 )
    NEW M7 544 + SHAPE STRIPE ( 482170 3160 ) ( 482170 142910 )
  ;
END SPECIALNETS

NETS 8 ;
- clk ( PIN clk ) + USE SIGNAL ;
- ldpc_llr_valid ( PIN ldpc_llr_valid ) + USE SIGNAL ;
- fmt_wr_valid ( PIN fmt_wr_valid ) + USE SIGNAL ;
- bm_rcv_valid ( PIN bm_rcv_valid ) + USE SIGNAL ;
- cmd_valid ( PIN cmd_valid ) + USE SIGNAL ;
- sts_valid ( PIN sts_valid ) + USE SIGNAL ;
- cross_in[0] ( PIN cross_in[0] ) + USE SIGNAL ;
- cross_out[0] ( PIN cross_out[0] ) + USE SIGNAL ;
END NETS

END DESIGN
