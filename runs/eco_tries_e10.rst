========================================
ECO route tries on e10 and t14, DRT-1231
========================================

The ECO stage repairs the routed database and routes again only the nets
that the repair changed (record *ECO with only the changed nets routed,
t14e*). On e10 the repair adds 448 cells (144 hold buffers, 159 slew
buffers and others) and changes 456 cells and 889 nets. Every try below
starts from e10's routed database with the same repair, so only the
routing differs. The runs were started by hand or through ``make
engine-eco`` in the e10 build, at 6 or 8 router threads as noted. Together
they are listed as run e10e.

Cause
=====

The detailed router stops with DRT-1231 on a pin without an access
point, in its first pass or in a later repair pass. The stage now writes
each named pin with its net, and marks whether the repair had changed
that net. Every pin that stopped the engine's route sat on a net that
the repair had not touched, and so kept its old wire::

  u_packed_buf/entry_store\[3\].data\[65\]$_DFF_P_/SE net16355 untouched
  u_residual/predict/s3_data\[68\]$_DFF_P_/D u_residual/predict/s2_data\[68\] untouched
  u_tile_in/entry\[3\].stored_data\[21\]$_DFF_P_/SE net16004 untouched

We have not found why the router loses the access point of such a pin.
A new cell beside it is the likely cause, but that was reasoned and not
shown: a free site on each side of every new cell did not move the
engine's first stop, and rerouting the nets of every cell within 2 um of
a change in its row (1,622 cells, 4,597 nets in all) did not prevent the
third, so that rule was taken out of the stage again.

Tries
=====

.. list-table::
   :header-rows: 1

   * - Try
     - Nets routed again
     - Router passes
     - End
   * - changed nets, 8 and 6 threads
     - 889
     - first pass, 2,390 violations at 70%
     - DRT-1231, net16355 (scan enable)
   * - with net16355, 6 threads
     - 890
     - 4,559, 475
     - DRT-1231 in the third pass, s2_data[68]
   * - every net on its guides, 8 threads
     - 60,310
     - to 0 violations in 2,736 s
     - FLW-12: setup +3.3 to -2.3 ps, hold -3.4 to -1.8 ps at FF
   * - with the neighbours, 6 threads
     - 4,597
     - 14,088, 870
     - DRT-1231 in the third pass, net16004 (scan enable)
   * - with the neighbours and net16004, 6 threads
     - 4,598
     - 14,009, 844, 499, 231, 218, then 213 for six passes
     - stopped by hand (91 M1 and 114 M2 spacing, 8 M2 shorts left)

The full route is clean, but it moves enough wires to cost 5.6 ps of
setup, and the hold repair does not hold through it. FLW-12 rejected it,
as the stage requires, and the database is now kept beside the target as
``6_3_eco_rejected.odb`` rather than deleted by make. That run is the
first time FLW-12 was seen to fail, on a real case rather than a planted
one.

The last try was stopped to free 23 GB for the top's detailed route of
run t15. Its remaining violations lie on M1 and M2 only, where no new
wire runs (the route has no M1 wire), which points at the cells placed by
the repair rather than at the wires. It was not examined further.

The top's try on t14 with the free sites stopped in its third pass on
``u_egress.packed_sector[427]`` SI (the first try on t14 stopped on
``packed_sector[708]`` D). Its full-route try found an output port among
the setup endpoints, which the shared useful skew step did not expect
(fixed), and was then stopped for memory.

Make rule
=========

``make engine-eco`` and ``make top-eco`` now try the changed nets, then
the changed nets with the named nets, then every net on its guides. The
whole sequence has not run to its end at either level. ``ENGINE_ECO`` and
``TOP_ECO`` stay 0, so the engine's final database is still e10's
routed one, which misses hold by 3.4 ps at FF on 5 scan inputs.
