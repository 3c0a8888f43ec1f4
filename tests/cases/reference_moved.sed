# a copy of an earlier release's grid DEF with the last lane's signal macro 10 um east and the
# first TopMetal1 strap of VDD gone
/u_signal_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED/s/FIXED ( 1639630 /FIXED ( 1649630 /
0,/^ *NEW TopMetal1 /{/^ *NEW TopMetal1 /d}
