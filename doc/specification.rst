=========================
Chalet-ZC specification
=========================

Chalet-ZC compresses FP32 depth tiles on their way from the L2 to one GDDR7
channel. Four engines each take one 256-bit write stream from the west edge.
A spine runs between them from west to east. It decodes in-band
configuration, feeds tile beats to the engines, and compacts their 32-byte
sectors onto a 1024-bit bus that leaves on the east edge. Everything runs on
one clock, ``clk``, at 889 ps (1.125 GHz) in ASAP7.

The ports and registers are listed in the interface document
(Chalet-ZC interface). This document gives the function, the
microarchitecture, the memories and their access plans, the budgets and the
floorplan.

Rates
=====

A tile is 32 FP32 samples in four beats of eight, with 48 bits of address
sideband. Each engine accepts one beat per cycle and finishes a tile every
four cycles, so the four engines take 128 bytes per cycle. A tile that does
not compress leaves as four 32-byte sectors, so at full rate with nothing
compressing each engine sends one sector per cycle and the east bus is full.

Samples are numbered by row and column. Beat ``y`` holds row ``y``, and
sample ``x`` (0 to 7) of a row is in beat bits ``32x+31`` down to ``32x``.
The four-sample groups are the two halves of a row. Group ``g`` (0 to 7) is
row ``g/2``, columns ``4(g%2)`` to ``4(g%2)+3``, so each beat carries two
groups.

Compression
===========

Integer map
-----------

Each sample ``s`` is mapped to an unsigned 32-bit value ``u`` whose integer
order is the float order::

    u = s[31] ? ~s : s ^ 32'h8000_0000
    s = u[31] ? u ^ 32'h8000_0000 : ~u      (inverse)

Negative zero maps just below positive zero. NaNs and infinities need no
special case, because the map is a bijection on all 32-bit patterns.

Plane prediction
----------------

The anchor and gradients are taken from the mapped samples, modulo
:math:`2^{32}`::

    a  = u(0,0)
    gx = u(1,0) - u(0,0)
    gy = u(0,1) - u(0,0)
    p(x,y) = a + x*gx + y*gy
    r(x,y) = u(x,y) ^ p(x,y)

The residuals at (0,0), (1,0) and (0,1) are always zero. The products
``x*gx`` (x up to 7) and ``y*gy`` (y up to 3) are formed from shifts and one
add or subtract each, so no multiplier is needed.

Plane counts and size
---------------------

For group ``g`` the plane count ``w[g]`` (0 to 32) is the bit length of the
OR of its four residuals, that is 32 minus its count of leading zeros. The
compressed size is::

    bits    = 144 + 4 * (w[0] + ... + w[7])        (144 to 1168)
    sectors = ceil(bits / 256)                      (1 to 5)

A tile is compressed when compression is enabled for its stream and
``sectors`` is at most the stream's ``max_sectors``. Otherwise it is raw.

Compressed tile format
----------------------

The compressed tile is a bit string, numbered from bit 0, which is sent in
``sectors`` sectors of 256 bits. Sector ``k`` carries bits ``256k+255`` to
``256k`` of the string, with string bit ``256k+i`` in sector data bit ``i``.
Bits beyond ``bits`` in the last sector are zero.

============  ==========================================================
bits          field
============  ==========================================================
5 to 0        ``w[0]``
...           ``w[g]`` in bits ``6g+5`` to ``6g``
47 to 42      ``w[7]``
79 to 48      ``a``
111 to 80     ``gx``
143 to 112    ``gy``
144 onward    group 0 to group 7, each as its four residuals in column
              order, each residual at ``w[g]`` bits, least significant bit
              first
============  ==========================================================

Residual ``j`` (column ``4(g%2)+j``) of group ``g`` starts at bit
``144 + 4*(w[0]+...+w[g-1]) + j*w[g]``. A group with ``w[g] = 0`` takes no
bits.

A raw tile is sent as four sectors, sector ``k`` holding beat ``k`` exactly
as it arrived.

Size codes
----------

Each sector carries its tile's size code and its own index (0 to 3) within
the tile. The two-bit size code is the number of sectors sent, modulo 4.

=====  ==========================================
code   meaning
=====  ==========================================
1      compressed, one sector
2      compressed, two sectors
3      compressed, three sectors
0      raw, four sectors of the original 128 bytes
=====  ==========================================

Configuration
=============

Each stream has its own configuration registers in the spine (listed in the
interface document). A configuration packet is a single beat with
``in_cfg`` and ``in_last`` both set. A beat with ``in_cfg`` set and
``in_last`` clear is accepted and ignored. Configuration beats are not tile
beats, so they never count towards a tile's four beats and are never sent
to an engine.

A packet is written to the registers in the cycle after it is accepted.
A tile beat carries the values in force when it is accepted on the west
edge, also while it waits in the skid buffer. The engine samples them on
the tile's first beat (beat 0) and ignores them on the other three.
Reset returns the registers to their reset values (Chalet-ZC interface,
Configuration registers), in which compression is disabled. The reset value
of ``cfg_max_sectors`` therefore has no effect, because every packet writes
both fields. A stream behaves as follows.

* Every tile whose beat 0 is accepted before the first configuration packet
  after a reset is sent raw.
* ``in_ready`` rises in the first cycle after the spine leaves reset (see
  Reset). A packet accepted in that cycle is written like any other and is
  not overwritten by the reset. A packet accepted at the first edge that
  samples ``rst_n`` low is lost with the rest of the traffic in flight.
* A packet accepted while a tile is in flight, between two of its beats or
  after its last beat, leaves that tile with the values that it took on
  beat 0.
* Every tile whose beat 0 is accepted after the packet uses the new values,
  also when beat 0 is accepted in the cycle right after the packet.

Compression is disabled at reset from release 1.3 on. Release 1.2 and the
earlier releases reset ``cfg_enable`` to enable compression.

Tile framing
============

Each stream's tile beats (``in_cfg`` clear) are counted by the ingress. A
frame ends with ``in_last``. A frame of exactly four beats is a tile. Any
other frame is dropped whole:

* a short frame, whose ``in_last`` falls on its first, second or third beat;
* a long frame, with no ``in_last`` on its fourth beat. Its beats up to and
  including the next ``in_last`` are dropped.

A configuration packet that arrives while a long frame is being dropped is
applied as usual and does not end the drop. The beat count starts at zero
after reset. A sender that resumes in
mid-tile after a reset sends a fragment of at most three beats that ends in
``in_last``, and that fragment is dropped as a short frame. The first
complete tile or configuration packet after a reset is kept.

Because the ingress forwards beats to the engine as they arrive, a frame
can be found bad after some of its beats have reached the engine. The
ingress then sends an abort on the tile interface in place of the beat that
showed the fault, and drops the rest of the frame. On an abort the engine
discards the partial tile: its beat counter returns to zero, the tile id is
kept for the next tile, the pass 1 state of the tile is cleared, and one
credit is returned for each beat of the tile that it received. Beats of the
aborted tile still waiting in the write buffer are written to the staging
positions that the next tile will overwrite, so they need no removal.

Reset
=====

``rst_n`` is synchronous and active low, because no ASAP7 scan flop has an
asynchronous reset. It resets control state only. A pulse of one cycle is a
full reset, and a reset drops every tile and sector in flight.

``rst_n`` is registered at the port (reset stage 0). The engines get it
through two more stages, one in the spine and one at the engine port, so an
engine is in reset from two cycles after stage 0 falls until two cycles
after it rises. The spine stage has four equal copies besides its own
register, one for each engine, which the placer puts next to that engine's
``rst_n`` pin. One register for all four pins left engines 1 and 3 at
267 ps against their 180 ps input budget (run t15). The spine's port logic and every spine pipeline valid bit
are reset while any of stage 0, the two engine stages and one further stage
is low. The spine therefore enters reset no later than the engines and
leaves it one cycle after them. The ``in_ready`` registers take ``rst_n``
from the pin at the same edge as stage 0, so ``in_ready`` is low in the
first cycle in which stage 0 is low and no transfer is accepted in any cycle
in which the spine is in reset, and
``out_valid`` stays low until a tile accepted after the reset is ready.
The configuration registers are reset with the port logic (see
Configuration).

Every stage of the sector path up to the compacted register is clock gated
by the registered stall. A synchronous reset cannot act on a flop whose
clock is stopped, so each of these clock gates is held open while its stage
is in reset (clock gate enable is ``advance | reset``). The valid bits of
the two east slots and both slot pointers run on the free clock and are
reset directly. A reset during an east stall therefore clears every sector
valid bit, and at power-up with ``out_ready`` low no valid bit stays
unknown.

Credits and tile ids
====================

The spine holds one credit counter per engine, which starts at 128 and is
restored to 128 by reset. It sends a tile beat to its engine only with a
credit in hand, and the engine returns one credit when pass 2 has read a
beat from staging, and one for each beat of an aborted tile. The 128
credits cover staging (2 RAMs of 16 slots of 4 beats) and the write buffer
together, so the write buffer adds no credits. Every beat that the engine
holds therefore has a free staging position waiting for it, and the write
buffer only absorbs the phase between the writer and pass 2's reads.

At most 32 tiles are in staging and the write buffer, and pass 2 starts a
tile only when its packed slot (the slot of the tile 32 ids earlier) has
been drained by ``czc_sector_out``, including that tile's header word read.
At most 64 tiles are therefore in flight, and the 6-bit tile id never
names two live tiles.

Engine (czc_engine)
===================

The engine makes two passes over each tile. Pass 1 runs on the write side
as beats arrive and computes the plane counts, so the raw or compressed
decision and every group's bit offset are known before packing starts.
Pass 2 reads the tile back from staging in the cycle after its last beat is
written, computes the residuals again and packs them. A raw tile is copied
from staging by pass 2 and never needs a second read.

=================  =========================================================
unit               job
=================  =========================================================
czc_tile_in        tile port register, write buffer, beat and tile counters,
                   tile id, staging write, credit return
czc_plane_stats    pass 1: integer map, gradients and their multiples,
                   prediction, XOR, plane count per group, size code
czc_plane_predict  map, prediction and XOR for one beat, used by both passes
czc_meta_buf       the 128x64 metadata SRAM and its arbitration
czc_stage_buf      the two staging SRAMs and their arbitration
czc_residual       pass 2: reads beats back, computes residuals, passes raw
                   beats through
czc_group_pack     strips each group to ``w`` bits and joins the two groups
                   of a beat into one chunk of up to 256 bits
czc_window_pack    the packer window, the running offset, header insertion
                   and packed word writes
czc_packed_buf     the two packed SRAMs and their arbitration
czc_sector_out     reads a tile's packed words and header word and sends
                   sectors to the spine
=================  =========================================================

Every 256-bit mux in front of an SRAM or a 256-bit register is steered by
flops, and each select register is copied once per 32-bit slice of the
data, so no select drives more than 32 data bits. The copies are kept
apart in synthesis. Where a select was decoded from state (the staging
RAM that ``czc_tile_in`` writes, the first waiting entry of each write
buffer, and whether a RAM has one), it is computed from the next state and
registered, so the cycle behaviour is unchanged. The copies are:

=================  =========================================================
unit               registered selects copied per slice
=================  =========================================================
czc_tile_in        first buffered beat of each RAM and whether the RAM has
                   one, the RAM to be written for each state of the pass 2
                   reader, and that reader state
czc_stage_buf      staging RAM of the read data
czc_residual       plane count of each residual pair's group, which sets
                   its shift in ``czc_group_pack``
czc_window_pack    first chunk and word crossing for the part-word, word
                   and tail write per packed RAM
czc_packed_buf     first waiting word of each RAM, forward and RAM of the
                   read data
czc_sector_out     low bit of the tile being read, holding stage valid
=================  =========================================================

The staging RAM of the next cycle needs the next state of the pass 2
reader (``read_valid`` and ``read_ram``), which ``czc_residual`` provides
beside the registered values. It is known late in the cycle, because a
tile's last staging write can start pass 2 in the same cycle. The write
buffer therefore registers its choice of RAM for each of the three reader
states (idle, reading RAM 0, reading RAM 1) together with both first
entries, and each slice picks among them with its own copy of the reader
state. The packed buffer also registers the address of the first waiting
word of each RAM, so a read that meets that word is found by one compare
of flops.

``sector_stall`` arrives late, so the packed buffer and the sector reader
make every read decision for an unstalled reader and apply the stall last.
The next state of the write buffer is formed for no read and for a read
of each RAM. The read decision and the stall pick one, and each slice
picks with its own copy of the reader's RAM. The outstanding tile count
is formed for both outcomes of the stall, which selects one. Registers on the
reader's gated clock never move under a stall, so they take the unstalled
decisions directly. The header queue of ``czc_sector_out`` has three
entries, and the tile being read keeps its header in its entry until the
next tile is taken. A take therefore loads a 2-bit entry number and not
the 48-bit sideband.

Memories and their access plans
===============================

Every memory is a single-port SRAM behind a wrapper (``czc_sram_64x256``,
``czc_sram_128x64``). Read data is valid only in the cycle after the read,
and is undefined after a write or an idle cycle, so every SRAM output is
registered beside the macro in that cycle.

Staging
-------

Tile id ``k`` goes to staging RAM ``k mod 2``, slot ``(k/2) mod 16``, word
``4*slot + beat``. Pass 2's reads win over writes, and a write that meets a
read waits in ``czc_tile_in``'s write buffer. When the write buffer is full
and another beat arrives, the write wins and pass 2 loses that cycle, so the
buffer never overflows whatever the phase of the two.
The write buffer holds 4 beats. Within one RAM, beats are written in
order, but a beat for the RAM that pass 2 is not reading may pass an older
beat for the other RAM, so tiles of the two RAMs can finish out of order and
staged tiles are counted per RAM. The cycle model's in-order buffer needs 6
beats (see Cycle model), and the reordering buffer needs 4, which the
testbench's stall-and-release phase confirms at full rate.

Packed
------

The same slot mapping holds for the packed pair. Pass 2 starts a tile only
when its packed slot has been drained. A tile's packed words are written in
order from word 0, and ``czc_sector_out`` reads them in order. A write
buffer of four words in front of the packed pair keeps both pass 2 and
``czc_sector_out`` at full rate once the east bus is released. Its entries
are shared, so one RAM can hold all four (the cycle model sizes it at two
words a RAM, see Packed write buffer). A read wins over a write unless the
buffer is full and another word arrives. When the buffer is full, a word
arrives for the RAM being read and an entry of the other RAM can drain in
that cycle, the read still wins and the new word takes the draining
entry's place. A word that ``czc_sector_out`` is waiting for is forwarded
from the write path. The packed RAM output is captured in
the cycle after every read, whatever the stall. It goes to the sector
register when the sector path advances, and to a holding register beside
it when the path is stalled, so a later write to that RAM during a stall
cannot replace the word.

Metadata
--------

Tile id ``k`` owns words ``2k`` (the plane word) and ``2k+1`` (the header
word). Pass 1 writes both at tile end, pass 2 reads the plane word and
``czc_sector_out`` reads the header word. Writes win and the two readers
alternate. Pass 2 keeps a queue of three plane words, and
``czc_sector_out`` requests headers up to two tiles beyond the tile that
it is sending, because one tile of prefetch lost cycles at full rate with
raw tiles. Pass 1 forwards the
plane word straight to pass 2 when the metadata read would be late.

==============  ===========================================================
word            bits
==============  ===========================================================
plane (2k)      47:0 plane counts (``w[g]`` at ``6g+5:6g``), 49:48 size code,
                50 raw, 63:51 zero
header (2k+1)   47:0 sideband address, 49:48 size code, 63:50 zero
==============  ===========================================================

Sectors
-------

The sector path has no credits. A registered copy of ``out_ready`` (the
stall, set when ``out_ready`` was low) stalls every stage from the packed
read to the compacted register through their clock gates. The stall
register is kept three times, once for each engine column (engines 0 and 2,
engines 1 and 3) and once for the compacted register and the east port,
because one register cannot reach engines 200 um apart within the cycle.
A stalled ``czc_sector_out`` issues no new packed read.

The east port register and its skid entry are two equal slots per lane,
A and B, used in turn. The second slot takes the set that moves in the
cycle in which the stall is not yet registered. A registered read pointer
names the slot on the port, and a registered write pointer names the slot
that the next compacted set fills. ``out_valid`` and the lane outputs are
the read pointer's slot, through one select after the slot registers.

* A transfer clears the valid bits of the slot on the port and flips the
  read pointer.
* A compacted set with its lane 0 valid bit set arrives when the stall is
  clear. It fills the write pointer's slot through that slot's clock gate
  and flips the write pointer.
* Both slots are full only after a cycle in which ``out_ready`` was low,
  so the stall holds the next set back and an arriving set always finds
  its slot empty.

``out_ready`` comes late in the cycle (355 ps after the clock). Its only
loads are the three stall registers, the eight slot valid bits and the read
pointer copies, and it never reaches a clock gate enable. The read pointer
is kept once for the valid bits and ``out_valid`` and once for each 32-bit
slice of a lane (40 copies), so each copy drives no more than 32 selects.
Every copy and the write pointer are reset to slot A. The select after the
slots adds about 40 to 55 ps to the east outputs, so the slots and their
selects must be placed in the east port block.

=====================  ====================================================
register               function
=====================  ====================================================
``stall_west``         ``~out_ready``, to engines 0 and 2 and their sector
                       registers
``stall_east``         ``~out_ready``, to engines 1 and 3 and their sector
                       registers
``stall_port``         ``~out_ready``, to the compacted register and the
                       east slots
``slot_sector``        slot A and slot B of each lane, loaded from the
                       compacted register when the set arrives for that
                       slot
``slot_valid``         lane valid bits of each slot on the free clock, set
                       by an arriving set and cleared by a transfer or by
                       reset
``write_slot``         slot that the next arriving set fills, reset to A
``read_slot``,         slot on the port, reset to A and flipped by every
``read_copy``          transfer (``read_copy`` once per slice)
=====================  ====================================================

Cycle model
===========

The cycle model (``model/czc_cycle.py``) follows one engine and its ingress
edge by edge. It carries tile ids, beat and word positions and timestamps,
not data, and checks every staging, packed and metadata access against the
tile that should own the position. Each register of the latency table is
one edge in the model, so an idle one-sector tile moves as follows (edge
``E0`` is the acceptance of its first beat on the west edge).

====================================================  ===============
event                                                 edge
====================================================  ===============
west register, spine stages, engine port register     E0 to E3
staging writes of beats 0 to 3 (write buffer bypass)  E4 to E7
pass 2 staging reads of beats 0 to 3                  E8 to E11
pass 1 plane word ready, metadata writes              E9, E10 and E11
plane word forwarded to pass 2                        E10
beat 0 on the pass 2 stream                           E12
group pack and window of beat 3                       E16, E17
packed write of the only word (tail)                  E18
packed read, sector register                          E19, E20
spine register, compaction, east slot                 E21 to E23
first sector transferred                              E24
====================================================  ===============

The model is parametrised by the write buffer depths, the credit loop, the
pass 2 pipeline length, the number of prefetch registers and the
arbitration rules, so each rule can be run in its failing and its fixed
form. The tests in ``tests/test_cycle.py`` run every case below in about
two seconds.

Decisions the model makes
-------------------------

Where the specification leaves a choice, the model takes the following one,
and the RTL must take the same one for the figures to hold.

* The credit loop ``L`` runs from a pass 2 staging read to the staging
  write of the beat that its credit releases. With ``tile_credit``, a spine
  register and the counter (3 edges), the west register to engine port
  path (3 edges) and the write, ``L`` is 7 cycles.
* The packed buffer is on the write side, one small FIFO in front of each
  packed RAM. A read wins over a write unless that RAM's FIFO is full and
  another word arrives. A buffer on the read side cannot help, because
  ``czc_sector_out`` reads at the bus rate and never gets ahead.
* ``czc_sector_out`` sees a word one cycle after the write path presents
  it. A word still in a packed FIFO is forwarded from there.
* The plane word reader holds up to two words for tiles whose beat 0 is
  not yet on the pass 2 stream (the tile being read and the next one). The
  header reader holds up to two header words for tiles whose first packed
  read has not been issued. The header reader is part of
  ``czc_sector_out`` and makes no new request while the stall is set.
* The packed RAM output goes straight to the sector register when the
  sector path advances, and to the holding register when it is stalled.
  The holding register is therefore a second entry beside the sector
  register, not a stage in series with it. A read issued in the last cycle
  before the stall is registered needs it (202 times in case 1 below), and
  a stage in series would add one cycle to the latency.

Staging write buffer
--------------------

After a long east stall both staging RAMs are full and every credit is out.
Each credit that pass 2 returns brings a beat back ``L`` cycles later, into
the RAM of the tile just read. Pass 2 alternates RAMs every four cycles, so
the writer is free of conflicts only when it runs exactly four cycles out
of phase with pass 2. The write buffer supplies that delay. It settles at a
fixed occupancy, and zero loss needs a depth of at least
``(12 - L) mod 8`` beats.

The table gives the cycles lost over the 128 raw tiles that follow the
release, the worst over stalls of 250, 275 and 300 cycles each started at
eight phases, with a packed buffer of two words per RAM.

====  ===  ===  ===  ===  ===  ===  ===  ===  ===
L     0    1    2    3    4    5    6    7    8
====  ===  ===  ===  ===  ===  ===  ===  ===  ===
6     119  144  10   41   72   118  0    0    0
7     180  57   73   73   164  0    0    0    0
8     74   87   74   105  0    0    0    0    0
9     119  118  105  0    0    0    0    0    0
10    166  105  0    0    0    0    0    0    0
11    120  0    0    0    0    0    0    0    0
12    0    0    0    0    0    0    0    0    0
13    27   45   69   1    18   13   9    0    0
====  ===  ===  ===  ===  ===  ===  ===  ===  ===

We set the depth to 6 beats. It covers every loop from 6 to 12 cycles,
which leaves a cycle of margin below the planned loop of 7 and five above
it. A buffer that is too short is worse than none, because it stays full
and the write-wins rule then takes a pass 2 cycle on every conflict. The
128 credits cover the write buffer, so the depth adds no credits.

Without the buffer every conflicting write wins, and pass 2 loses the
cycle. Over 256 tiles after the release the rate is then 0.81, 0.73, 0.76
and 0.70 beats per cycle for loops of 6, 7, 8 and 9 cycles, and 0.54 when
the packed buffer is also missing. It stays there for as long as the input
is backlogged.

Packed write buffer
-------------------

The packed pair has the same hazard, through a different loop:
``czc_sector_out`` drains tile ``k``, pass 2 starts tile ``k+32`` in the
next cycle, and its words reach the packed RAM of tile ``k`` eight cycles
later, while ``czc_sector_out`` reads tile ``k+2`` from it.

=====================================  =====  =====  =====  =====
cycles lost over 128 tiles, raw        0      1      2      3
=====================================  =====  =====  =====  =====
3 residual stages (planned)            441    0      0      0
4 residual stages                      0      0      0      0
5 residual stages                      31     0      0      0
6 residual stages                      65     31     0      0
=====================================  =====  =====  =====  =====

The column is the depth in words per RAM. We set it to 2 words per RAM, so
up to three more pass 2 stages cost nothing. With a mix of one- to
four-sector tiles ``czc_sector_out`` still loses some reads to writes (up
to 109 in a run of 280 tiles at depth 2), but the east bus has slack with
compressed tiles and the rate does not drop.

Metadata arbitration
--------------------

At full rate pass 2 reads each tile right behind the writer, so pass 1
forwards every plane word and the metadata RAM sees three accesses per
tile. In the recovery after a stall pass 2 runs 32 tiles behind pass 1 and
reads every plane word from the RAM. Over 512 cycles of that phase the RAM
is busy in every cycle: 256 writes, 128 plane reads and 128 header reads,
with 128 reader conflicts settled by alternation. No plane word is late,
and both readers have at least one cycle of slack in every run.

=========================================  ===============  =============
prefetch                                   late plane word  cycles lost
=========================================  ===============  =============
two plane and two header registers         0                0
one plane register                         150              0
one header register                        0                149
=========================================  ===============  =============

A fixed priority for the header reader keeps up as well. We keep
alternation, which bounds the wait of each reader to one access.

The front presents beat 0 on the pass 2 stream one cycle after its header
word is written (E12 against E11), so the pass 2 path must not lose a
residual stage without moving the metadata writes earlier.

Latency
-------

=======================================  ======  =======
case                                     model   table
=======================================  ======  =======
idle, one-sector tile                    24      24
idle, raw or three-sector tile           21
full rate, raw tiles                     21
full rate, mixed sizes                   24
full rate, R4 tile and one-sector tile   24
=======================================  ======  =======

These are the cycle model's figures. The RTL takes 24 to 26 cycles in every
case (see the section Latency below). Every figure is within the limit of 32 cycles. The
engine's own share for the idle one-sector tile is 18 cycles against 22
(``tile_valid`` on its pins after E2, ``sector_valid`` after E20). The
plane word reaches pass 2 three cycles after the last staging write.

In the recovery the write buffer keeps its occupancy while the input stays
backlogged, so tiles accepted then wait for the backlog. The latency limit
does not apply to them.

Cases
-----

=======================================  ================================================
case                                     result
=======================================  ================================================
every tile raw, full input, out_ready    write wins when full: no overflow at depths 4, 6
low one cycle in five                    and 8 (the buffer reaches its depth, so the rule
                                         is used), all 1,200 sectors leave in order, and
                                         pass 2 gives up 98 cycles in 2,000 at depth 6.
                                         Reads always win: the buffer overflows at cycle
                                         520 to 532 at every depth.
out_ready low from before the first      128 credits: 64 tiles enter (32 started, 32 in
tile                                     staging), no error, and all leave after the
                                         release. 128 credits plus an 8-beat buffer: 66
                                         tiles enter, ids 0 and 1 are reused while live,
                                         2 header words and 8 staging beats are
                                         overwritten before they are read.
badly framed tiles                       600 frames, 303 of them short (1 to 3 beats) or
                                         long (5 to 9 beats): 258 aborts (a one-beat
                                         frame needs none), all 297 good tiles leave in
                                         order, and the counter is back at 128 credits.
R4 tile followed by a 528-bit tile,      the tail of the first and word 0 of the second
back to back                             are written in the same cycle to different RAMs,
                                         and the rate stays at one beat per cycle.
=======================================  ================================================

The model leaves out data, reset, configuration, scan and the other three
engines, so the east bus is one lane and compaction is a fixed stage. Pass
1, group pack and the window are fixed delays taken from the latency table.
The testbench must confirm the rates on the RTL.

Spine (chalet_zc)
=================

==============  ===========================================================
unit            job
==============  ===========================================================
czc_ingress     west port registers with a two-entry skid buffer,
                registered ``in_ready``, tile framing by ``in_last``,
                configuration decode, per-stream configuration registers,
                credit counter, pipeline stages to the engine (one instance
                per stream)
czc_egress      sector registers beside each engine, compaction of up to
                four sectors a cycle into lanes 0 upward, two east slots
                per lane (port register and skid), the registered stall
                to the engines
czc_reset_pipe  ``rst_n`` port register and the reset distribution stages
==============  ===========================================================

Sectors of one cycle are compacted into lanes 0 upward in engine order
(engine 0 first). A stream's sectors leave in order, tile by tile, and
sectors of different streams are independent.

Latency
=======

Latency is counted from the cycle in which a tile's first beat is accepted
on the west edge (``in_valid`` and ``in_ready`` high at the clock edge) to
the cycle in which its first sector is transferred on the east edge, with
``out_ready`` high. The limit is 32 cycles, for the first tile of an idle
design and for every tile of a stream at full rate.

The plan's budget was 24 cycles. The implementation spends them as
follows, for a one-sector tile, which waits longest for its only word.

=============================================================  ======
step                                                           cycles
=============================================================  ======
west register and two spine stages to the engine pins          3
engine port register to beat 0 on the pass 2 stream (staging
writes, staging reads, residuals, plane word joined)           11
pass 2 stream to ``sector_valid`` (group pack, window, packed
write, packed read, sector register)                           at most 10
engine output to spine register, compaction, east slot         3
total                                                          at most 27
=============================================================  ======

The testbench measures 26 cycles at most (see Measured figures).

The engine's own share is counted from the cycle in which ``tile_valid``
with beat 0 is on its input pins to the cycle in which ``sector_valid``
with sector 0 is on its output pins, and must be at most 22 cycles.
Pass 1 delivers the plane word to ``czc_group_pack`` within 7 cycles of the
tile's last beat, forwarded or through the metadata SRAM.

Engine internal interfaces
==========================

The engine is built as a front (``czc_tile_in``, ``czc_plane_stats``,
``czc_plane_predict``, ``czc_meta_buf``, ``czc_stage_buf``,
``czc_residual``) and a back (``czc_group_pack``, ``czc_window_pack``,
``czc_packed_buf``, ``czc_sector_out``), joined by the pass 2 stream, the
slot handshake and the header read port. All of these signals are
registered at their source.

Pass 2 stream (front to back)
-----------------------------

One beat per cycle at most. A tile's beats come in order 0 to 3, possibly
with idle cycles between them, and tiles come in id order. Every field is
valid with every beat, beat 0 included.

==============  =====  ====================================================
signal          width  function
==============  =====  ====================================================
p2_valid        1      a beat is present
p2_beat         2      beat number
p2_tile         6      tile id
p2_data         256    residuals in sample order (a raw tile: the beat as
                       received)
p2_raw          1      the tile is raw
p2_size         2      the tile's size code
p2_counts       48     plane counts, ``w[g]`` at ``6g+5:6g``
p2_width        24     plane count of the group that holds residual pair
                       ``p`` at ``6p+5:6p`` (``w[2b]`` for pairs 0 and 1,
                       ``w[2b+1]`` for pairs 2 and 3 of beat ``b``), 32 for
                       a raw tile
p2_anchor       32     ``a``
p2_gx           32     ``gx``
p2_gy           32     ``gy``
==============  =====  ====================================================

Slot handshake
--------------

``p2_start`` (front to back) is a one-cycle pulse in the cycle of a new
tile's first staging read.
``p2_start_ok`` (back to front) is high when one more tile may start, that
is when fewer than 32 tiles have been started and not yet drained from the
packed RAMs, counting a ``p2_start`` in the same cycle. The front starts a
tile only in a cycle in which ``p2_start_ok`` is high.

Header read port (back to front)
--------------------------------

``czc_sector_out`` asks ``czc_meta_buf`` for a tile's header word.

==============  =====  ====================================================
signal          width  function
==============  =====  ====================================================
hdr_req         1      (back) request, held until granted
hdr_tile        6      (back) tile id, held with ``hdr_req``
hdr_grant       1      (front) the read is issued in this cycle
hdr_rvalid      1      (front) exactly two cycles after ``hdr_grant``
hdr_addr        48     (front) sideband, with ``hdr_rvalid``
hdr_size        2      (front) size code, with ``hdr_rvalid``
==============  =====  ====================================================

The front presents beat 0 of tile ``k`` on the pass 2 stream only after
tile ``k``'s header word has been written, so a header request made after
that beat always reads the right word.

Size
====

The first synthesis of the full design (Yosys, ASAP7 LVT and RVT at SS)
counts the cells below. The plan's estimate of 25,000 cells an engine rested
on about 4,500 flops. The engine holds 9,491, mainly the two predictors
(about 1,000 each), the staging write buffer, the SRAM output and holding
registers, the packer window and the packed write buffer. We correct the
planned size rather than cut function.

=======================  =======  =======  ===========================
level                    cells    flops    note
=======================  =======  =======  ===========================
czc_engine (one)         53,987   9,491    50,720 without buffers and
                                           ties; 7,930 um2 of cells
chalet_zc spine          29,759            4,601 um2 of cells
whole design             245,707           four engines and the spine
=======================  =======  =======  ===========================

``PACK_WINDOW_BITS`` is 512. A chunk is up to 256 bits and the part-word
left over is under 256 bits, so a smaller window would have to hold the
pass 2 stream inside a tile and lose the rate, and a larger one would never
be filled. The engine's largest units are ``czc_residual`` with its
predictor (10,823 cells), ``czc_packed_buf`` (9,668), ``czc_plane_stats``
with its predictor (9,189), ``czc_window_pack`` (9,048) and
``czc_group_pack`` (7,353).

Engine port budgets
===================

Every engine port but the scan chains and ``scan_en`` faces a spine register placed beside
the engine's spine edge, on the spine's own branch of the clock tree.
Budgets are counted from the engine's mean register clock arrival, in ps at
SS for the maximum and at FF for the minimum.

==========================================  ==============  ==============
ports                                       input max/min   output max/min
==========================================  ==============  ==============
tile_*, sector_*, rst_n                     180 / 40        220 / 0
scan_in, scan_out in mode func              700 / 40        700 / 0
scan_in, scan_out in mode shift             4000 / 60       4000 / 0
==========================================  ==============  ==============

``scan_en`` is held constant in both modes (case analysis), so it is not
timed and has no budget.

* Input maximum: spine clock to output 81, one buffer and the boundary
  wire 39, tap spread 15 and OCV on the unshared tree 33 give 168, so 180.
  The unshared tree is the engine's leaf buffer and its own tree on one
  side and the spine's balanced subtree on the other, about 330 ps at SS.
* Input minimum: the spine's hold buffers keep every input 40 past the
  engine's mean arrival at FF, tap spread and OCV included.
* Output maximum: boundary wire and buffer 39, two spine hold buffers 78,
  the spine flop's setup 43, tap spread 15 and OCV 33 give 208, so 220.
* Output minimum: 0, because the engine holds each output until its mean
  arrival.
* Scan ports in mode shift: the chains run from the top's south pins to
  the engine without a register, so they take the top's 3 ns shift budget
  and 1 ns for the spine's wiring.
* ``scan_in`` minimum in mode shift: 60. The first flop of a chain can
  clock about 35 ps after the engine's mean arrival at FF, and with its
  hold and OCV it needs the data about 50 ps after that mean. Delay cells
  of that size inside the engine would break the 100 ps that mode func
  leaves for the same path (below) once 5% OCV on a 400 ps tree is
  counted, so the top holds ``scan_in`` instead. Its wire from the south
  pin, 210 to 320 um with repeaters, gives most of the 60 ps at FF, and
  the top's port budget repair adds delay where it falls short.

The engine's ``scan_in`` and ``scan_out`` bits go straight to the top's
south pins at the foot of the port blocks, without a spine register, so in
mode func they share one period with the top's own budget for those pins. Counted from the mean arrival at SS, a path has 889 ps less
27 ps of setup uncertainty, that is 862 ps. We take from it:

* 445 ps, the top's own budget at its south pins;
* about 255 ps for the top's wire and its repeaters, up the port block and
  along the band to the engine's scan pins.

That leaves the engine 162 ps from ``clk`` to ``scan_out`` and from
``scan_in`` to the first flop's setup, which is an input and output delay
of 700 ps. The engine meets it with a buffer beside each scan pin and
chains that begin and end on the flops nearest their pins. A first split
gave the engine 102 ps and the top a 40 ps margin, but 5% OCV on the
engine's 400 ps tree alone takes about 40 ps, and the engine's
first flops clock early, so ``scan_in`` missed that budget by 35 ps after
the clock tree. The top now has no margin on these paths. From pins in the
channel between the south engines, each pin drove about 140 um of wire
with no row under it, and ``scan_in`` into engine 0 missed by 25.8 ps
(run t15), so the pins moved to the port blocks, whose rows reach the
south edge. Left to ``repair_design``, the wire from there took uneven
repeaters, one of them driving 109 um across a corner of engine 3, and the
top used up to 296 ps from an engine's ``scan_out`` to its port (run t17).
The top therefore wires each engine scan pin itself, as it wires
``rst_n``: the port buffer at the pin, and BUFx12f repeaters at even steps
of at most 75 um up the port block's rows to the band's edge and along it
to the engine pin. Estimated at placement on t17's global placement, the
five pins that we read then took 179 to 212 ps from ``scan_out`` to the
port and 201 to 206 ps from the port to ``scan_in``, against 210 to 238
and 294 to 296 ps before.

``sector_stall`` comes from the stall register of the engine's column and
reaches both the
clock gate enables and the read arbitration of ``czc_sector_out`` and
``czc_packed_buf``, so it has the same 180 ps input budget as the other
ports and no exception.

Floorplan
=========

Engine
------

The engine outline is derived from its synthesized cells (7,930 um2,
scan flops and their ties included) and its five SRAMs (6,586 um2) at 53%
utilization and 1.4:1, with the height rounded to eight rows. That gives
196.1 x 140.4 um. The two staging SRAMs are stacked at the west end,
mirrored so that their pins face east, and the two packed SRAMs at the east
end with their pins facing west. The metadata SRAM sits in the middle. All
of them are flush with the north (outer) edge. A 2 um halo surrounds each
SRAM, and a 6 um soft keep-out in front of each pin edge leaves room for the
SRAM-side registers and for hold buffers (about five an input). Every pin is
on the south (spine) edge on M5: ``tile_*`` on the west half,
``sector_*`` on the east half and ``clk`` in the middle, with ``rst_n`` and
the scan pins beside it. The engine routes on M2 to M5, with its supply
pins on M5.

Top
---

The north engines are placed R0 and the south ones MX, so all four face the
spine and keep the same west-to-east order. The two engines of a row are
12 um apart, and the channels carry placement blockages. The spine band
runs the full width between the rows. Its area rule (53% of the spine's
4,601 um2 over the band's 404 um length) gives 21.6 um, but global routing
of the spine overflowed there (see the run record of the band height). At
40.2 um and at 50 um the routed band still overflowed at its centre, and
at 60 um it routes without overflow (run record: both levels to GDS,
third pass), so the band is 60.2 um. A port block of 19.9 um at each end
holds the west and east port registers. The die is 444.0 x 341.0 um.

The spine registers that capture an engine's sector outputs are placed
beside their pins after global placement, 2 to 3 um into the band, with
the gate between ``sector_valid`` and its register, the other register
under the same clock gate (``spine_valid``) and the clock gate itself at
their centre. That gate's ``spine_reset`` input takes a branch of its own
from a buffer beside the reset pipe. Left to the placer, the west engines'
sector registers stood in the east of the band beside the egress logic,
about 250 um from their pins, and engine 0's and engine 2's sector
outputs used up to 264.6 and 257.3 ps of their 220 ps budget (the clean
run of commit 9de5175, t18r).

West pins are centred on the band on M6, streams 0 and 1 north of its
centre line and 2 and 3 south, and the east pins are placed the same way.
``clk``, ``rst_n`` and ``scan_en`` are at the middle of the south edge, at
the foot of the channel. The scan pins are at the foot of the port blocks:
the west block takes the chains of engines 0 and 2 and spine chains 32 and
33, the east block the others, and the spine's chains start and end at
their block.
The top routes signals on M2 to M7 and keeps M8 and M9 for power.

Clocking
--------

The H-tree runs on M7 from the south-middle ``clk`` pin north through the
channel between the south engines to the band, then on M6 along the band to
the x of each engine's ``clk`` pin, with short M7 stubs north and south.
Its corridor (0.64 um wide) is reserved as a routing blockage.

==============  ========  =========  ========  ===================
tap             x (um)    y (um)     layer     wire from clk (um)
==============  ========  =========  ========  ===================
u_engine0       117.948   200.706    M7 stub   304.3
u_engine1       326.076   200.706    M7 stub   304.4
u_engine2       117.948   140.304    M7 stub   304.3
u_engine3       326.076   140.304    M7 stub   304.4
spine_west      117.968   170.512    M6 bar    274.1
spine_east      326.096   170.512    M6 bar    274.2
==============  ========  =========  ========  ===================

The four engine taps are equal in wire length to 0.2 um. The root buffer
stands where the trunk meets the bar and drives the bar alone. A column
buffer at each end of the bar drives that column's two stubs and the
spine tap buffer beside it (``htree_spine_west`` and ``htree_spine_east``).
Each stub ends in a leaf buffer in the band, half a micron outside the
engine's halo at its ``clk`` pin (``htree_leaf_u_engine0`` and so on), so
the spine taps and the engine pins sit one buffer below the same column
net. The tap and leaf buffers drive one light load each and are BUFx12f,
about 8 ps faster at SS than a BUFx24 there. The tree's nets are named
apart from its buffers (``htree_column_west_net`` and so on), because a
net that shares its name with an instance loses its parasitics in SPEF. The global router keeps clock nets that drive no register clock on
M6 and M7, and it counts an engine's ``clk`` pin as a register clock, so
without the leaf buffers the stubs were routed on M2 to M5. The sign-off
step ``htree_layers`` fails ``make signoff`` when a routed wire or via of
the trunk, bar, columns or leaf nets on the routed top lies below M6 more
than 2 um from a pin of its net. The global route stage lists such guides
in its reports and goes on.

The spine's registers sit beside the engine that they serve, not in
groups at the ends of the band. Each register goes to the tap on its side
of a split line, which is the middle of the widest stretch between the
two taps that holds no ungated register (x 154 um on run t11's placement,
between the ingress of streams 0 and 2 and the rest of the band). Spare
flops are not counted in that search. A clock
gate whose registers lie on both sides, 32 or more on each, is cloned, and
each copy is placed at the centre of its own registers. Each side has an
ungated tree under its tap buffer and a branch for its clock gates, whose
root stands beside the tap buffer. Every wire of a gate branch is kept
under 40 um with buffers.

The spine's groups (each side's ungated tree and each gate's tree) are
balanced to the engines' mean register arrival at SS by delay buffers at
each group's root, never on a leaf net. A leaf whose port registers are
more than 30 ps ahead of the spine's mean gets delay ahead of its leaf
buffer. Clock pins are held to 60 ps of transition at TT, and the tap
report gives the largest clock pin slew at each corner.

Inside each engine the SRAM clock pins hang on an earlier branch, about
60 ps ahead of the flops, to meet the SRAMs' 50 ps input hold. Every gated
branch has a tree of its own, and every branch is padded up to the latest
branch's mean arrival. The routed engine (run e6) gives:

=============================  ============  ============
figure                         SS (ps)       FF (ps)
=============================  ============  ============
register insertion, mean       303.3         155.7
register insertion, range      283 to 349    139 to 189
SRAM lead over the mean        57 to 83      28 to 38
=============================  ============  ============

The engine's port budgets are counted from its mean register arrival, so
this insertion sits inside them. The top's tree takes the mean as the
engine's latency behind each tap. With the 590 ps limit on insertion at
any flop, the engine's latest flop at 349 ps leaves the H-tree about
241 ps at SS, from ``clk`` to the engine pin, leaf buffer included.

Flat timing
~~~~~~~~~~~

Sign-off times the top with the engines as views, so the clock targets
across both levels and the paths through the engine boundary are checked
by our flat run (``scripts/flat_timing.tcl``). It reads both final
netlists and their SPEF in one session for each mode and corner, with the
top's SDC and clocks propagated. The clock targets are judged in both
modes, with late arrivals at SS and early ones at FF.

=================  =======================================================
figure             pins
=================  =======================================================
clock insertion    every flop clock pin of both levels (SRAM clock pins
                   are left out)
clock skew         latest less earliest arrival over the same pins
tap spread         each engine's ``clk`` pin and the outputs of the other
                   buffers on the column nets (``htree_spine_west/Y``,
                   ``htree_spine_east/Y`` and the gate branches' roots),
                   as in the top's tap report
=================  =======================================================

In the flat netlist an engine's ``clk`` pin is hierarchical and has no
arrival of its own, so it is read at the pin that it drives inside the
engine (``clk_root/A``), a few micrometres of wire further.

We read the top's SPEF first and each engine's after it under the engine's
instance path. The engine's part of every net that crosses its edge is
then joined to the top's part at the engine pin. In the other order the
top's nets replace the engines' parts, so every engine load on them sees
no wire. The engine clock roots then read the H-tree root's output (128.3
ps at SS on runs e6 and t10, 39 to 46 ps early), and that error reached
the tap spread, the skew and every boundary path. Each driver with a load
must be annotated to all its loads, so a truncated or mismatched SPEF
fails the run.

The top's SDC counts its port delays from the clock pin of the register
nearest the mean clock arrival of the registers that the session sees. At
sign-off the engines are views, and the mean is that of the spine's
registers. Flat, the 39,164 engine flops pull the mean towards their own
earlier arrivals and the reference becomes an engine register, 89 ps
earlier at SS on runs e6 and t10. Every input then launches that much
earlier, and hold on ``in_data`` read -90.0 ps at SS and -86.0 ps at FF
against -7.6 ps and -13.2 ps at sign-off. The port budgets are those of
the top's interface, so the flat run holds the engines' clock roots at 0
while the SDC is read. It then picks the same reference registers as
sign-off, and port paths differ from sign-off only by the two extractions
(about 1 ps).

In mode shift OpenSTA passes no rising edge through an ICG whose SE is at
1, which would leave every gated register without a clock. The flat run
holds the gates' SE pins at 0 instead. The CLK to GCLK rise arc has no
condition, so the arrivals are the same as in mode func.

Power
-----

Engines have M1 and M2 rails and straps to M5, with their supply pins on
M5. The top has M8 and M9 straps with via stacks to the engines' M5 pins
and to the spine's rails. The bump map has 130 VDD and 130 VSS bumps of
16 um on a lattice of 34.2 x 34.1 um per rail (the die of run t10), with
VSS offset by half a step in both axes.
Every SRAM pair and every metadata SRAM has a VDD and a VSS bump over it.
The sign-off sources are 630 points a net on the M9 straps under the pads.
The 3% static drop is shared as 0.5% inside an engine and 2.5% at the top.

Scan
====

Every flop is a scan flop (SDFHx1 and its larger sizes), swapped in on the
synthesized netlist and stitched by location after the clock tree, leaf by
leaf. Each engine has 8 chains of 1,223 or 1,224 flops, each from its own
``scan_in`` bit to its own ``scan_out`` bit, beginning and ending on the
flops nearest those pins. SDFHx1 has only an inverted output, so a chain
inverts once for each flop, and a chain of an odd length inverts its data
end to end (chain 0 of the engine in run e4c). Clock gates
take ``scan_en`` on their test enable, so every register is clocked in
mode shift. No chain crosses between levels, so no lockup latch is needed.

The spine's flops are swapped to scan flops in the same way, after its
floorplan, and stitched on the placed database into four chains on
``scan_in`` and ``scan_out`` bits 35 to 32, one clock gate's flops after
another, never ending on a port register.

Spare cells
===========

Both levels carry spare cell groups, so that a late logic change can be
made in the metal layers alone. A group is the set of cells that the
common late fixes need: a gate on a condition, one more term in an enable,
a select between two values, a buffer on a slow net and a state bit.

=========  ==============  =====  =============================================
kind       cell            count  use
=========  ==============  =====  =============================================
nand2      NAND2x1         3      AND and OR with the inverters, a gated term
nor2       NOR2x1          3      as NAND2, of the other polarity
ao21       AO21x1          2      one more term in an enable or a set
oa21       OA21x2          2      one more qualifier on a clear or a select
ao22       AO22x1          1      a 2:1 multiplexer, with an inverter on its select
inv        INVx2           3      polarity and select inversion
buf        BUFx2           2      a repeater on a lengthened net
flop       SDFHx1          1, 2   a state or pipeline bit (1 in the engine, 2 at the top)
tie        TIELOx1         3      holds every spare input low
=========  ==============  =====  =============================================

ASAP7's library has no multiplexer cell, so AO22 with one spare inverter on
its select stands in for one. The cells take the primary flavour (LVT), so
that a change on a timed path gets the fastest gate.

Each level's groups add up to 1.5% of the logic area placed after global
placement and repair, rounded to whole groups (``ENGINE_SPARE_SHARE`` and
``TOP_SPARE_SHARE``). They are placed by ``flow/common/spares.py`` after
that repair and before legalisation and the clock tree:

* In the engine, the core is cut into bins of about 15 um and each bin
  takes groups in proportion to the logic area placed in it, so the groups
  are denser where the logic is and absent over the SRAMs.
* At the top, the groups go along the spine band in three equal regions:
  around the mean x of the ingress registers at the west, at the band's
  middle, and around the mean x of the egress registers at the east, each
  region on a lattice of 8 um columns and two lanes, at a quarter and three
  quarters of the band's height. The band's middle row is left to the
  H-tree's spine taps and the first buffers below them.

Every gate input and the flops' D, SI and SE pins are tied low through the
group's tie cells, at most 12 pins a tie. Outputs are left open. Gates,
ties and tie nets are ``dont_touch``, so repair, hold repair and the
threshold swap never size, buffer or remove them, and fill only fills the
gaps around them. Spare flops are not ``dont_touch``, because the tree
builder stops on a ``dont_touch`` sink. They are wired to ``clk`` before
the tree, so the tree clocks them as it clocks any register, and they stay
off the scan chains. SDFHx1 has no reset pin; a spare flop that needs a
synchronous reset takes it through a spare gate on its D pin, as the
synthesized registers do.

An ECO that takes a spare gate disconnects the inputs that it needs from
the tie net and connects them, and connects the output. An ECO that takes
a spare flop moves its D pin from the tie net to the new next-state net and
takes its QN output, which is inverted; its clock is already on a leaf of
the tree, and its SE and SI stay tied, so the flop stays out of the chains.
The views list every spare cell with its master, place and state
(``czc_engine_spares.txt`` and ``chalet_zc_spares.txt``), and the cell mix
check counts them apart from the logic.

Measured figures
================

The testbench's workload run prints two figures.

``tile_bytes_per_cycle`` is the lowest of three phases, each with every
stream offering beats back to back and ``out_ready`` high:

* incompressible tiles (every tile raw);
* mixed tiles, a fixed sequence of sizes from one to four sectors;
* recovery after a stall of 300 cycles with ``out_ready`` low, with
  incompressible tiles so that no size effect hides a lost cycle, the streams
  still offering at full rate.

Each phase repeats the same ``P`` tiles, with a new address for each tile.
With ``T[k]`` the cycle in which tile ``k`` of a stream has its last
sector transferred, a stream's rate over ``N`` tiles (``N`` a multiple of
``P``, at least 128, starting after at least 16 tiles) is
``128 * N / (T[k+N] - T[k])`` bytes per cycle, and the phase's figure is
the sum over the four streams. In the recovery phase ``k`` is the first
tile completed after ``out_ready`` rises. A design without lost cycles
repeats every ``4P`` cycles, so it reads exactly 128.

``latency_cycles`` is the largest latency (see Latency) of the first tile
after reset in an idle design and of every tile of the first two phases.
From release 1.3, where compression is disabled at reset, the workload run
first sends every stream a configuration packet that enables compression
with a limit of three sectors, so that the first tile and the mixed phase
are compressed as before.

RTL freeze
==========

The RTL is frozen at commit 60cc602. Its last changes came from the top's
first routed run and its placements: the stall register is copied for each
engine column, and ``out_ready`` no longer reaches a clock gate enable in
``czc_egress``. Any later RTL change needs a reason from a report, a review
finding or a failing test, and is made with its own bench, coverage and
mutant runs at both levels.
