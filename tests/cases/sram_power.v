module sram_power (clk, read_enable, write_enable);
 input clk;
 input read_enable;
 input write_enable;
 wire tie_low;

 sg13g2_tielo u_tie (.L_LO(tie_low));
 RM_IHPSG13_2P_1024x32_c2_bm_bist \u_sram.u_macro  (.A_CLK(clk),
    .A_MEN(read_enable),
    .A_REN(read_enable),
    .A_WEN(tie_low),
    .A_BIST_CLK(tie_low),
    .A_BIST_MEN(tie_low),
    .A_BIST_REN(tie_low),
    .A_BIST_WEN(tie_low),
    .B_CLK(clk),
    .B_MEN(write_enable),
    .B_WEN(write_enable),
    .B_REN(tie_low),
    .B_BIST_CLK(tie_low),
    .B_BIST_MEN(tie_low),
    .B_BIST_REN(tie_low),
    .B_BIST_WEN(tie_low));
endmodule
