=====================================
Mutants on the RTL as Yosys reads it
=====================================

The first mutant run at the engine level stopped before drawing a mutant,
because the bench failed with no mutant on the RTL as Yosys reads it::

    ERROR mutants      0 of 1 items passed, 39 s
        error run: with no mutant on, run test=workload of chalet_zc_tb does not
        pass on the RTL as Yosys reads it: BENCH FAIL cycle 45: lane 0 stream 0
        tile 0000019071f6 compressed sector 0: data bit 24 is 0

Every run failed the same way, in the plane counts of a compressed tile's
header, while the bench passed on the RTL in Verilator. We read each engine
module through Yosys on its own and swapped it into the RTL one at a time.
Only ``czc_plane_stats`` failed. Its plane counts were written through a
variable part-select on the left-hand side
(``counts[12*width_beat +: 12] <=``), which Yosys turns into a shift with an
out-of-range base that the simulator reads as zero. A case per beat writes
the same bits without it.

=====================  ===============================  ======================
level                  before                           after
=====================  ===============================  ======================
czc_engine             no mutant run (baseline fails)   pass, 4 survivors
chalet_zc              not run                          pass, 6 survivors
=====================  ===============================  ======================

The survivors are being answered with better tests. They are listed with
their status in the README.
