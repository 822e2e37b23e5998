=============================================
Four-state reset check with every flop kept
=============================================

With ``-nordff`` and keep on every flop back in the engine's synthesis, the
four-state reset simulation of the synthesized netlists failed in the tile
phase, while every idle item passed::

    FAIL tile out_valid: 000x in cycle 24 before the tile's first sector
    FAIL tile u_engineN.tile_credit[2:0]: X or Z in cycle 9 after its phase began
    FAIL tile u_engineN.sector_valid: X or Z in cycle 21 after its phase began
    reset_fourstate: 17 passed, 5 failed

We traced the first unknowns of engine 0 back through the netlist from a
dump of the same simulation. They did not start at a register without
reset. Three registers that the RTL resets stayed unknown through the whole
reset: ``fill_tile[0]`` and ``start_tile[0]`` in ``czc_residual`` and
``read_tile[0]`` in ``czc_sector_out``. ABC had folded the reset into each
counter bit's toggle, and the mapped gates form ``Q & ~Q`` while
``rst_n`` is low, which a four-state simulator cannot resolve. The
registers without reset that follow them (the packed buffer's
``delivered_ram`` copies, for example) only passed the unknown on.

The fix is in synthesis, not in the RTL. Before ABC, every synchronous
reset is mapped to an AND2 (or OR2 for a set) kit cell at the flop's D pin,
and ABC does not restructure kit cells. The enable of a flop whose reset
takes priority goes into the logic ahead of that gate. A register that
Yosys found with a data-dependent clear gets the same gate, which changes
nothing in its function.

No RTL register needed a reset of its own. After the fix, the registers
that the RTL leaves without reset are still unknown at reset release, and
none of them reaches a control output in the check.

===========================================  ==============  ==============
figure                                       before          after
===========================================  ==============  ==============
reset_fourstate, both synthesized netlists   17 of 22        22 of 22
engine 0 flops reset by rst_n, unknown       3               0
at reset release
engine synthesized cell area (um2)           6,872.8         6,902.3
top synthesized cell area (um2)              4,839.4         4,839.0
===========================================  ==============  ==============

The rtl check, run on a database read from the synthesized engine netlist,
passes every item and leaves 4 of 31,125 points to random runs
(``u_tile_in.entry_older`` on its diagonal). The RTL is unchanged, and the
bench, coverage and mutants pass at both levels with the survivors that the
README lists:

==========  ============  ======================  ==================  ==================
level       bench         lines, branches         mutants, all        mutants, control
==========  ============  ======================  ==================  ==================
czc_engine  11 of 11      614 of 614, 273 of 273  29 of 30            20 of 20
chalet_zc   11 of 11      718 of 718, 308 of 308  30 of 30            17 of 20
==========  ============  ======================  ==================  ==================

Not run: placement and anything later at either level, gatesim, equiv and
timing. The reset gates sit at the end of every reset flop's D path, so
the engine's setup should be checked again on its next layout.
