# ===========================================================================
# floorplan_bad_orient.def  Memory floorplan with one mirrored memory
# ===========================================================================
# The high half of lane 2 is placed N (R0) where the floorplan needs FN (MY).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pasubio_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117396 152615 ) ;
COMPONENTS 9 ;
- u_fifo0.u_mem_hi.u_macro fakeregfile_64x64 + FIXED ( 70360 117792 ) FN + HALO 1000 1000 1000 1000 ;
- u_fifo0.u_mem_lo.u_macro fakeregfile_64x64 + FIXED ( 62000 117792 ) N + HALO 1000 1000 1000 1000 ;
- u_fifo1.u_mem_hi.u_macro fakeregfile_64x64 + FIXED ( 70360 80784 ) FN + HALO 1000 1000 1000 1000 ;
- u_fifo1.u_mem_lo.u_macro fakeregfile_64x64 + FIXED ( 62000 80784 ) N + HALO 1000 1000 1000 1000 ;
- u_fifo2.u_mem_hi.u_macro fakeregfile_64x64 + FIXED ( 70360 43776 ) N + HALO 1000 1000 1000 1000 ;
- u_fifo2.u_mem_lo.u_macro fakeregfile_64x64 + FIXED ( 62000 43776 ) N + HALO 1000 1000 1000 1000 ;
- u_fifo3.u_mem_hi.u_macro fakeregfile_64x64 + FIXED ( 70360 6816 ) FN + HALO 1000 1000 1000 1000 ;
- u_fifo3.u_mem_lo.u_macro fakeregfile_64x64 + FIXED ( 62000 6816 ) N + HALO 1000 1000 1000 1000 ;
- u_queue.u_mem.u_macro fakeram_256x64 + FIXED ( 99596 1392 ) N + HALO 1000 1000 1000 1000 ;
END COMPONENTS
END DESIGN
