===========================
The engine ECO rule, e15e
===========================

The ECO stage's make rule (commit dbc8cab) now routes incrementally in
every try, each try adding the nets that the previous one named, until a
try routes clean, names no new net, or eight tries have run, and then
fails with the list. We ran ``make engine-eco ENGINE_ECO=1`` on e15's
routed engine (the clean run of 3255c8c) in a build folder of its own,
at 12 router threads. The rule was started three times:

* The first run was ended by the kernel's out-of-memory killer in its
  fourth try, at 24.9 GB, while the release attempt's engine was routing
  beside it.
* The second, at 8 threads, was stopped by hand in its second try to keep
  the memory for the release attempt. Its first try gave the same counts
  as the first run's at 12 threads.
* The third, at 12 threads, ran alone beside lighter work, and repeated
  the first run try by try. It was in its fifth try when the session
  stopped.

Tries
=====

Each try repairs the routed database again from the same start (469
cells new or changed, 909 nets changed by the repair) and routes the
changed nets and the list::

  try 1  909 nets   4,590, 432 violations, then DRT-1231 on one untouched net (net16004)
  try 2  910 nets   4,603, 444, then DRT-1231 on one more (u_stage_buf/_0412_)
  try 3  911 nets   4,597, 440, 330, 273, 270, 270, 269 after 6 passes; 340 nets named
  try 4  1,038 nets 5,023, 195, 72, 15, 13, 13, 2 after 6 passes; 4 nets named
  try 5  1,040 nets 5,029, ... (running at the stop)

The list grew in every try, so the rule went on, as it should. On e14's
database the same stage routed clean in its fourth try, with the third
and fourth run by hand (record *The clean run of cd57f22 and ECO
trials*).
Each try took about 11 to 14 minutes and up to 25 GB.

Not done
========

* The rule has not been seen to end, clean or failing with its list, at
  the engine. That run is still owed.
* No swap, GDS or sign-off was run on any try's database.
