=========================
Engine to GDS, first pass
=========================

Run e3 took the engine from placement through scan stitching, the clock
tree, routing, GDS and its views, and ran the sign-off command on it once
(``signoff run signoff/czc_engine.toml``, 28 minutes). The verdict was
SIGNOFF FAIL. Routing, DRC, LVS, equivalence, gate simulation, power and
IR drop passed; timing, slew and clock slew did not.

.. image:: czc_engine_route.png

The picture is the routed engine of run e3 (``make engine-picture``).

====================  ============  =============  ==========  =========
stage                 setup WNS     setup TNS      hold WNS    notes
                      SS (ps)       SS (ps)        FF (ps)
====================  ============  =============  ==========  =========
placement             +1.2          0              --          54%
clock tree, repair    -26.7         -33            +0.9        4,184 hold cells
global route          -102.8        -26,983        -22.7       no overflow
detailed route        --            --             --          0 violations
sign-off              -116.8        -24,380        -16.8       812 / 303 endpoints
====================  ============  =============  ==========  =========

Lines from the sign-off report::

    setup/func/SS : -0.11684 ns (at least 0), u_packed_buf/entry_valid[0]$_SDFFE_PN0P_/QN
      to u_packed_buf/rams[0].ram/macro/wd_in[208]; 812 of 20125 endpoints miss
    hold/func/FF : -0.016754 ns (at least 0), u_window_pack/place_bits[145]$_DFF_P_/QN
      to u_packed_buf/entry_store[2].data[118]$_DFF_P_/SI; 303 of 20125 endpoints miss
    slew/func/SS : 943 pins over; worst u_window_pack/_11747_/B 2.168 ns (at most 0.32)
    port_buffers : 11 ports meet logic with no buffer or pad between: rst_n, scan_out[0] ...

Causes, as read from the paths:

* Setup. The packed and staging SRAM write data come through a mux whose
  select (``u_packed_buf/entry_valid``) fans out to 35 loads, and the SRAM
  clock branch leads the flops by only 13 to 47 ps against the planned 60,
  so the SRAM's setup takes the rest. Global routing lost about 90 ps
  against placement, and no repair ran after it because incremental global
  routing stopped with GRT-0229.
* Hold. Gated and free branches of the tree are skewed, and the window's
  registers feed the packed buffer's entries and their scan inputs. Of the
  200 worst hold endpoints, 55 are scan inputs, because the chains were
  ordered before the tree.
* Slew. A constant that crosses the kept boundary of ``czc_window_pack``
  is driven by one inverter into 258 pins, and repair skips constant nets.

Fixes for the next pass: register the SRAM write data and enables beside
each SRAM, replicate the packed buffer's entry select and the sector
reader's tile select, tie the constant instead of inverting it, buffer
``rst_n`` and ``scan_out``, order the chains by clock leaf after the tree,
and allow 80 ps for the SRAM clock branch's wire.

================  ==========  ===================================
figure            e3          limit
================  ==========  ===================================
cells placed      60,556      --
cell area         8,469 um2   --
utilization       55.5%       --
insertion at SS   278-366 ps  590 at any flop, with the top's tree
skew (sign-off)   82.7 ps     100
SRAM clock lead   13-47 ps    60 planned
Vt mix L/R/SL     38/62/0%    SLVT at most 25%
power             77.1 mW     --
static IR drop    0.23%       0.5% engine share
DRC               0           0
================  ==========  ===================================

The scan shift simulation passed on all eight chains of the final
netlist, and failed on a copy with one scan input tied low (chain 3, 123
of 257 bits wrong). The SRAMs are black boxes in the GDS, because the kit
ships no layout for the fakerams.
