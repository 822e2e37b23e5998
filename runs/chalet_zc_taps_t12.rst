=========================
H-tree taps of run t12
=========================

The tap report of the top's final stage (``6_final_taps.rpt``), on the
routed database with extracted parasitics, from the release run at commit
cad6b59 (record *Release run e8 and t12 (fifth pass)*). An engine's tap is
its ``clk`` pin, and a spine tap is the output of a buffer on a column
net. Wire runs from the ``clk`` pin through every buffer to the tap,
between pin centres.

::

  tap             x (um)    y (um) wire (um)  SS (ps)  FF (ps)    slew SS
  u_engine0      117.948   200.706     306.9    217.6    121.8        8.3
  u_engine1      326.076   200.706     305.2    224.8    126.0        9.0
  u_engine2      117.948   140.304     306.9    217.9    122.0        8.4
  u_engine3      326.076   140.304     305.2    226.9    127.6        9.2
  spine_west     118.136   171.585     277.6    216.5    120.0       10.7
  spine_west_gates   110.717   169.965     283.4    223.2    124.4       12.4
  spine_east     326.252   171.585     275.9    226.3    125.3       20.5
  spine_east_gates   286.163   171.045     314.4    240.9    136.5       13.1

  ss tap spread 24.5 ps
  ss spine registers: mean 552.8 min 510.3 max 599.8
  ss engine registers: mean 538.1 min 512.9 max 584.8
  ss spine mean less engine mean 14.7 ps, skew over both levels 89.5 ps, largest insertion 599.8 ps
  ff tap spread 16.5 ps
  ff spine registers: mean 295.3 min 273.3 max 332.7
  ff engine registers: mean 287.6 min 271.4 max 323.6
  ff spine mean less engine mean 7.7 ps, skew over both levels 61.3 ps, largest insertion 332.7 ps
  ss largest clock pin slew 135.5 ps at u_egress.spine_sector[788]$_DFF_P_/CLK (8 of 11266 pins at 40 ps or more at the slowest corner)
  hold buffers: 1248, 127.4 um2, 1.62% of 7866.4 um2 of cells

The engine rows use run e8's clock report (least, mean and most insertion
behind the pin). The flat timing reads the same tap pins and the same
spread (24.5 ps at SS, 16.5 ps at FF). The east gate branch's root, 40 um
west of its tap, sets the spread; without it the spread is 10.4 ps at SS.
