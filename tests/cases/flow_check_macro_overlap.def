VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rse_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 2 ;
    - u_ctx_data0 fakeram7_256x32 + FIXED ( 10000 9000 ) N ;
    - u_ctx_data1 fakeram7_256x32 + FIXED ( 14000 9000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( u_ctx_data0 VDD ) ( u_ctx_data1 VDD ) + USE POWER ;
    - VSS ( u_ctx_data0 VSS ) ( u_ctx_data1 VSS ) + USE GROUND ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) ( u_ctx_data0 clk ) ( u_ctx_data1 clk ) + USE CLOCK ;
END NETS
END DESIGN
