# Spare buffers in front of pins that miss hold at FF
# Each copy register takes its D from the synchronizer's second flip-flop a few um away on the same
# control branch, 5.2 ps of hold at FF in the first trial route for the core reset's, so each D takes one.
u_core_reset.g_copy.copy$_DFF_P_/D 1
u_cfg_reset_core.g_copy.copy$_DFF_P_/D 1
u_stream_reset_core.g_copy.copy$_DFF_P_/D 1
