# Clock tree settings of the fixed tile
#
# A die balances its trees to the compact's insertion delay. Round 1 can delay a tree that comes out
# early, with buffers in front of its root, but cannot make a late one early. With the compact's
# settings this netlist's core_clk tree is a level deeper than the compact's and later at the
# registers. Without the small BUFx4, with a BUFx24 root for the trunk and a skew limit of 45 ps, which
# leaves the builder room beside its reserve for routing (CTS-0911), it comes out a little early.
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_root BUFx24_ASAP7_75t_L
set tree_max_skew 45
