s/^\( *- clkbuf_0_core_clk \)BUFx24_ASAP7_75t_SL /\1BUFx2_ASAP7_75t_R /
s/^\( *- clkbuf_macro_0 \)BUFx12f_ASAP7_75t_SL /\1BUFx2_ASAP7_75t_R /
