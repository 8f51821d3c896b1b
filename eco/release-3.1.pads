# Spare buffers in front of pins that miss hold at FF
# The ignore-trigger copy taken at START reads the cfg_clk register beside it through two gates,
# 4.6 ps short of hold at FF in the first trial route, so its D takes two buffers.
u_readout.ignore_trig_run$_SDFFE_PP0P_/D 2
