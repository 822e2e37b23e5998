===================
Chalet-ZC interface
===================

Chalet-ZC has four west write streams, one east sector bus, one clock and
one synchronous reset. Every port is sampled or driven by a register at the
edge that it sits on. A transfer takes place in a cycle in which both valid
and ready are high at the rising edge of ``clk``.

Top-level ports
===============

=============  ===  =====  =====  =================================================
port           dir  width  edge   function
=============  ===  =====  =====  =================================================
clk            in   1      south  the only clock, 889 ps in mode func
rst_n          in   1      south  synchronous reset, active low
in_valid       in   4      west   stream ``s`` offers a beat (bit ``s``)
in_ready       out  4      west   stream ``s`` accepts a beat (registered)
in_cfg         in   4      west   the beat is a configuration packet
in_last        in   4      west   last beat of a tile or packet
in_data        in   1024   west   stream ``s`` in bits ``256s+255`` to ``256s``
in_addr        in   192    west   stream ``s`` in bits ``48s+47`` to ``48s``, read on
                                  a tile's first beat
out_valid      out  4      east   lane ``l`` holds a sector (filled from lane 0)
out_ready      in   1      east   the write queue takes all valid lanes
out_data       out  1024   east   lane ``l`` in bits ``256l+255`` to ``256l``
out_addr       out  192    east   lane ``l``'s tile sideband, ``48l+47`` to ``48l``
out_sector     out  8      east   lane ``l``'s sector index within its tile
                                  (bits ``2l+1`` to ``2l``)
out_size       out  8      east   lane ``l``'s size code (bits ``2l+1`` to ``2l``)
scan_en        in   1      south  scan shift enable, 0 in mode func
scan_in        in   36     south  chain inputs: engine ``e`` on ``8e+7`` to ``8e``,
                                  spine on 35 to 32
scan_out       out  36     south  chain outputs, numbered as ``scan_in``
=============  ===  =====  =====  =================================================

West streams
------------

``in_ready`` is a register. It may be high while ``in_valid`` is low, and
``in_valid`` may rise without waiting for ``in_ready``. A sender must hold
a beat until it is accepted. ``in_ready`` falls when the stream's two-entry
skid buffer would otherwise overflow, which happens only when the engine
has no credit left, and it is low in every cycle in which the spine is in
reset.

An accepted beat with ``in_cfg`` high is a configuration packet when
``in_last`` is also high, and is ignored otherwise. An accepted beat with
``in_cfg`` low is a tile beat. Tile framing and the drop rules are given in
the specification (Tile framing).

East bus
--------

All four lanes move together. ``out_valid`` is filled from lane 0 upward,
so a valid lane never follows an invalid one. ``out_valid`` may rise while
``out_ready`` is low. A set that is shown holds until it is transferred.
``out_ready`` is sampled by registers only, and the east port has two
slots per lane (the port register and one skid entry), so the bus accepts
its full rate in every cycle in which ``out_ready`` is high. A set that is
on the bus in the first cycle in which the spine is in reset
(specification, Reset) is still transferred when ``out_ready`` is high at
the end of that cycle, and the bus is empty after it.

A tile's sectors leave in index order on its stream, and a stream's tiles
leave in the order in which they were accepted. In one cycle the lanes are
filled in engine order (engine 0 first). The memory controller tells tiles
apart by ``out_addr``.

A lane whose ``out_valid`` bit is low carries no sector, and its
``out_data``, ``out_addr``, ``out_sector`` and ``out_size`` are undefined,
also during and just after a reset.

Configuration registers
=======================

There is one set per stream, in the spine. A configuration packet writes
all of them at once from its ``in_data`` bits.

================  ======  =====  =====================================================
register          bits    reset  function
================  ======  =====  =====================================================
cfg_enable        0       0      compress the stream's tiles (0: every tile is raw)
cfg_max_sectors   2:1     3      largest compressed size in sectors (0: every tile
                                 is raw)
(reserved)        255:3   --     ignored
================  ======  =====  =====================================================

Engine ports (czc_engine)
=========================

Every input is captured by a port register inside the engine, and every
output comes from a register inside the engine, except ``sector_stall``,
which goes from the stall register of the engine's column in the spine to
the engine's clock gate enables.

================  ===  =====  ==========================================================
port              dir  width  function
================  ===  =====  ==========================================================
clk               in   1      clock
rst_n             in   1      engine reset, active low, from the spine's second stage
tile_valid        in   1      a beat, or an abort, is on the tile interface
tile_abort        in   1      with ``tile_valid``: discard the partial tile (no data)
tile_data         in   256    the beat
tile_addr         in   48     sideband, taken on beat 0
tile_enable       in   1      ``cfg_enable``, taken on beat 0
tile_max_sectors  in   2      ``cfg_max_sectors``, taken on beat 0
tile_credit       out  3      credits returned this cycle (0 to 4)
sector_valid      out  1      a sector is on the sector interface
sector_data       out  256    sector data
sector_addr       out  48     the tile's sideband
sector_index      out  2      the sector's index within its tile
sector_size       out  2      the tile's size code
sector_stall      in   1      hold every sector stage (registered ``out_ready`` low)
scan_en           in   1      scan shift enable
scan_in           in   8      chain inputs
scan_out          out  8      chain outputs
================  ===  =====  ==========================================================

The engine counts beats itself. Beat ``n`` of a tile is the ``n``-th
``tile_valid`` without ``tile_abort`` since the tile's start, and the tile
ends with its fourth beat. The spine never sends a beat without a credit,
so the engine has no ready signal. While ``sector_stall`` is high the
sector outputs hold and no new sector is presented.

Where requests meet
===================

================================  =================================================
case                              outcome
================================  =================================================
staging read and write on one     the read wins, the write waits in the write
RAM in one cycle                  buffer; when the buffer is full and a beat arrives
                                  the write wins and pass 2 waits one cycle
packed write and read on one      fixed by ``czc_packed_buf``: a word that the
RAM in one cycle                  reader waits for is forwarded from the write path
metadata writes and reads         writes win, the two readers alternate
configuration packet during a     the tile in progress keeps the values of its beat
tile                              0, later tiles take the new values
packets on several streams        independent, each stream has its own registers
badly framed tile                 dropped whole, an abort undoes any beats sent
reset in mid-tile                 every tile and sector in flight is dropped
configuration packet meeting a    a packet taken at the first edge that samples
reset                             ``rst_n`` low is lost; one taken when ``in_ready``
                                  first rises after reset is kept (from release 1.3
                                  the stream is raw until such a packet)
east stall                        every sector stage holds, and the second east
                                  slot takes the set that was already moving;
                                  reset still clears them
================================  =================================================
