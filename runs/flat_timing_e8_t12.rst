==============================
Flat timing of runs e8 and t12
==============================

``make flat-timing`` on both final netlists with their SPEF (the top's
first, each engine's under its instance), from the release run at commit
cad6b59. Each mode and corner is one STA session. The lines below are
the script's own, shortened to the failing items and the clock figures.

::

  func_ss  FAIL setup WNS -64.6 ps TNS -8192.4 ps
  func_ss  FAIL setup into the engines: -64.6 ps from scan_in[18] to u_engine2/u_tile_in/port_enable$_DFF_P_/SI
  func_ss  PASS setup out_of the engines: 15.2 ps from u_engine0/u_sector_out/sector_addr[5]$_DFF_P_/QN to scan_out[6]
  func_ss  FAIL hold out_of the engines: -9.8 ps from u_engine0/u_sector_out/data_slice[4].slice_data[28]$_DFF_P_/QN
           to u_egress.spine_sector[156]$_DFF_P_/D
  func_ss  NOTE spine flops: mean 552.8 ps, 510.3 to 599.8 ps
  func_ss  NOTE engines flops: mean 532.8 ps, 507.5 to 579.5 ps
  func_ss  FAIL clock insertion 599.8 ps at u_egress.spine_sector[788]$_DFF_P_/CLK (limit 590)
  func_ss  PASS clock skew 92.3 ps, earliest 507.5 ps at u_engine0/u_residual/predict/anchor[12]$_DFFE_PP_/CLK (limit 100)
  func_ss  FAIL tap arrival spread 24.5 ps over 8 taps (limit 15)
  func_ff  FAIL hold WNS -9.2 ps TNS -1051.6 ps
  func_ff  FAIL hold out_of the engines: -7.4 ps from u_engine3/u_sector_out/data_slice[1].slice_data[7]$_DFF_P_/QN
           to u_egress.spine_sector[963]$_DFF_P_/D
  func_ff  PASS clock insertion 332.7 ps (limit 590)
  func_ff  PASS clock skew 63.2 ps (limit 100)
  func_ff  FAIL tap arrival spread 16.5 ps over 8 taps (limit 15)
  shift_ss FAIL hold out_of the engines: -9.8 ps (as in func)
  shift_ss FAIL clock insertion 599.8 ps, tap arrival spread 24.5 ps (as in func)

Every session annotated every driver with a load (0 unannotated, 0
partly annotated) and found the two column nets with four spine taps.

=======================  ===============  ===============  ==========
figure                   e6 and t11       e8 and t12       limit
=======================  ===============  ===============  ==========
setup SS                 -154.4 ps        -64.6 ps         0
hold SS; FF              -5.1; -13.4 ps   -9.8; -9.2 ps    0
insertion SS             694.8 ps         599.8 ps         590 ps
skew SS; FF              184.8; 125.2 ps  92.3; 63.2 ps    100 ps
tap spread SS; FF        3.6; 2.9 ps      24.5; 16.5 ps    15 ps
=======================  ===============  ===============  ==========

The worst setup path is a ``scan_in`` bit through the channel into an
engine's first scan flop in mode func, where the south pins' 445 ps
budget and the engine's 700 ps share one period. The hold misses are the
engines' sector outputs into the spine's sector register, the unshared
tree between the engine's own tree and the spine's leaf. The tap spread
is set by the east gate branch's root (see *H-tree taps of run t12*).
