=================
Engine placement
=================

Run e1 placed the first full engine netlist. Run e2 is the same flow on the
RTL with the pass 1 fix (see Mutants on the RTL as Yosys reads it), the
front's shorter control paths and the engine constraints as signed off
(SRAM hold checks derated up, clk with its driving cell).

.. image:: czc_engine_place.png

The picture is from run e2 (``make engine-place``). The staging pair sits at
the west end mirrored with its pins facing east, the packed pair at the
east end, and the metadata SRAM at the north edge in the middle. Every pin
is on the south (spine) edge.

========================  ============  ============
figure                    e1            e2
========================  ============  ============
synthesized cells         53,987        53,923
flops                     9,491         9,491
outline (um)              196 x 140     196 x 140
utilization               54%           54%
WNS / TNS at SS (ps)      +0.9 / 0      +1.2 / 0
Vt mix (L / R / SL)       51 / 49 / 0%  51 / 49 / 0%
========================  ============  ============

The outline comes from the synthesized cell area (7,930 um2 with scan flops
and their ties) and the SRAMs (6,586 um2) at 53% and 1.4:1. It is larger
than the plan's 163 x 117 um, because the engine has twice the planned
flops.

The worst paths of e1, which the clock tree will make harder:

* ``sector_stall`` into the sector reader and the packed buffer's read
  arbitration, 19 to 21 levels, +0.9 ps;
* the window's word to the packed SRAM write data, +7 ps;
* the residual reader's tile select into the staging write mux and the SRAM
  write data, +19 ps.

Not run at this stage: hold, the clock tree and routing. The placement
holds one tie cell per scan flop (10,314) until the chains are stitched.
