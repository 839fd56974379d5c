# Clock tree settings of the fixed tile
#
# A die balances its trees to the compact's insertion delay. With the compact's settings the fixed
# tile's core_clk tree, for 882 more clock sinks, came out a level deeper and 28 ps later at the
# registers (403.8 against 376.1 ps after the tree's repair, flow timer at SS), too late for round 1 to
# mend from the root. Without the small BUFx4 the tree takes fewer levels, a BUFx24 root drives the
# trunk, and a skew limit of 45 ps leaves the builder room beside its reserve for routing (CTS-0911):
# the registers' mean arrival then came to 371.9 ps, a little early, which round 1 brings to the
# compact's with a buffer in front of the root. The tree's own skew stayed 17.5 ps (17.7 ps with the
# compact's settings).
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_root BUFx24_ASAP7_75t_L
set tree_max_skew 45
