=============================================
ECO with only the changed nets routed, t14e
=============================================

The ECO stage repairs setup, hold and slew on the routed database with
extracted parasitics, and then routes again only the nets that the repair
changed. Every earlier try of that routing ended in millions of router
violations (2.3 million on e4c, 2.25 million on e6, 1.97 million on e9),
so the engine's stage removed every signal wire and routed the whole
block again, which gave back 6 ps of setup in e6.

Cause
=====

Two causes stood on top of each other.

* Detailed routing saves a guide for every net, and the detailed router
  takes every net that has guides, over the wires it already has. With
  all guides kept, track assignment on e9 handled 238,959 vertical wires,
  as in a full route. The guides of every net that keeps its wire are
  now cleared after the incremental global route (commit c02e6c6).
* ``extract_parasitics`` rewrites the routed wires without the router's
  patches, and the stage extracted the routed database in the same
  session before it repaired. We routed 1,782 nets of t13's routed top
  again with and without extraction in the session, and nothing else
  changed:

  ===============================  ===============  ===============
  first pass of the router         no extraction    extraction
  ===============================  ===============  ===============
  wires in track assignment        6,833            6,833
  violations at 10%                0                0
  violations at 20%                514              192,285
  ===============================  ===============  ===============

Fix
===

The stage now runs as two sessions. The first extracts the routed
database and writes its SPEF. The second reads that SPEF, repairs, locks
every unchanged cell around legalisation, destroys the wires of the
changed nets only, routes them globally with incremental global routing,
clears every other net's guides and runs the detailed router. It writes
the database before it extracts again for its own check, which fails the
stage (FLW-12) when setup, hold or slew end worse than on the routed
database. The steps that both levels share are in
``flow/common/eco_route.tcl``.

Run t14e
========

t14e is the ECO stage on t14's routed database (the top with the east
port block, on run e9's engine views), followed by the final stage, the
GDS and the sign-off. The stages were started by hand from t14's build
folder, because the content stamps of another clone differ.

The first full try stopped after the router's first passes with
DRT-1231 (``u_egress.packed_sector[708]`` D has no access point), and
FLW-14 ended the stage, because the error names no pin and the retry
found nothing to route again. The repair itself, on the extracted
parasitics of t14::

  [INFO RSZ-0032] Inserted 548 hold buffers.
  eco: 781 cells new or changed, 1507 nets to route again
  [INFO DRT-0184] Done with 5143 vertical wires in 16 frboxes and 4173 horizontal wires in 12 frboxes.
  [INFO DRT-0199]   Number of violations = 4163.

The router's first pass ended with 4,163 violations, against 15,119 at
the end of the first pass of t14's full route, and its memory stayed at
14 GB.
The stage then read the pins from the router's own lines (commit
3938e86) and retried in the same session. The second try stopped at the
same pin after the same passes, and its retry found 39,222 nets without
wires or guides (FLW-15): an aborted detailed route leaves the database
without most of its routing, so a retry cannot stay in the session::

  [ERROR DRT-1231] Pin u_egress.packed_sector\[708\]$_DFF_P_/D does not have access point
  eco: u_egress.lane_sector\[708\] loses its wire after DRT-1231
  [ERROR FLW-0015] eco: 39222 nets to be routed have no guides

The stage now writes the named nets to a list and fails, and its next
try routes those nets again from the start. That path has not run. The
pin's net already carried a hold buffer in this try, so the cause may lie
in the pin's access rather than in an untouched wire.

Not done
========

* The engine's ECO stage uses the same steps but has not run to its end
  on this commit: each engine try was stopped by the kernel for memory
  beside other routes. ``ENGINE_ECO`` stays 0.
* A first t13 try of the fixed stage (1,724 nets) and two t14e tries
  were stopped by the kernel for memory beside other runs, at 40% and 20%
  of the first pass, with 2,823 and 83 violations.
* The engine's try on e10 stopped on DRT-1231 (a scan enable pin of the
  packed buffer) before the pin reading was added, and was not run
  again.
* FLW-12 was not seen to fail on a bad input in this session.
