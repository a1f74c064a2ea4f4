# As eco_trunk_low.sed, with M6 and M7 blocked around the root buffer of the core clock tree
/^ *- clknet_0_core_clk /,/;$/s/NEW M7 (/NEW M5 (/
/^END BLOCKAGES/i\
    - LAYER M6 RECT ( 150000 0 ) ( 158000 6000 ) ;\
    - LAYER M7 RECT ( 150000 0 ) ( 158000 6000 ) ;
