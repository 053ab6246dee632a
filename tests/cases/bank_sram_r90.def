VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nrx_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 131760 105840 ) ;
COMPONENTS 12 ;
- u_lane0.u_descriptor.u_ram0.u_macro fakeram_256x64 + FIXED ( 19312 61680 ) FN ;
- u_lane0.u_descriptor.u_ram1.u_macro fakeram_256x64 + FIXED ( 0 61680 ) FN ;
- u_lane0.u_partial.u_ram0.u_macro fakeregfile_128x64 + FIXED ( 60528 70080 ) W ;
- u_lane0.u_partial.u_ram1.u_macro fakeregfile_128x64 + FIXED ( 49576 70080 ) FN ;
- u_lane0.u_partial.u_ram2.u_macro fakeregfile_128x64 + FIXED ( 38624 70080 ) FN ;
- u_lane0.u_partial.u_ram3.u_macro fakeregfile_128x64 + FIXED ( 60528 36480 ) FN ;
- u_lane1.u_descriptor.u_ram0.u_macro fakeram_256x64 + FIXED ( 19312 19680 ) FN ;
- u_lane1.u_descriptor.u_ram1.u_macro fakeram_256x64 + FIXED ( 0 19680 ) FN ;
- u_lane1.u_partial.u_ram0.u_macro fakeregfile_128x64 + FIXED ( 49576 36480 ) FN ;
- u_lane1.u_partial.u_ram1.u_macro fakeregfile_128x64 + FIXED ( 38624 36480 ) FN ;
- u_lane1.u_partial.u_ram2.u_macro fakeregfile_128x64 + FIXED ( 60528 2880 ) FN ;
- u_lane1.u_partial.u_ram3.u_macro fakeregfile_128x64 + FIXED ( 49576 2880 ) FN ;
END COMPONENTS
END DESIGN
