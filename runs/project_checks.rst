Project checks on bad inputs
============================

Each of the project's own layout checks was run once on an input made to
fail, and once on the placed levels.

======================  ===========================================  =================================
Check                   Bad input                                    Result
======================  ===========================================  =================================
check_floorplan.py      tile DEF with A0 of engine 0 turned to R0    FAIL, macro faces N (expected FN)
check_floorplan.py      top DEF, chains traced with one set of       FAIL, 15 chains "reached twice"
                        visited blocks for all chains (a fault of
                        the first version of the check)
check_macros.py         tile netlist with one fakeregfile_128x64     FAIL, holds fakeregfile_128x64
check_macros.py         a GDS that holds a fakeregfile_128x64 cell   FAIL, holds fakeregfile_128x64
check_macros.py         a GDS path that does not exist               FAIL, cannot be read
check_vt.py             top netlist with every cell made SLVT        FAIL, 100.0% against 25%
kit set-up              tile netlist with one fakeregfile_128x64,    link stops: ORD-2013, LEF master
                        linked against the platform copy             fakeregfile_128x64 not found
======================  ===========================================  =================================

On the placed levels all of them pass: the tile at 64.7% utilization with
16 chains of 469 or 470 flops, the top at 2.14:1 with channels of 6.05 um and
17 chains (16 through the six tiles, 94 to 96 top flops each, and chain 16
with the 74 ``reg_clk`` flops). No cell is SLVT yet, since the flow uses LVT
alone so far.

The GDS reader of ``check_macros.py`` first failed on the kit's own cell GDS,
which is padded with zeros after its end-of-library record. It now stops at
that record, and a file without one fails.

Release 1.2 checks
------------------

The checks that release 1.2 added or changed were run once on a copy of a
routed DEF of ``4dae8c5`` made to fail, and once on the layouts themselves,
where all pass.

======================  ===========================================  =================================
Check                   Bad input                                    Result
======================  ===========================================  =================================
check_spares.py         tile DEF with ``spare_g05_xor`` taken out    FAIL, missing, and its nets name
                        of the components                            a cell that is not a component
check_spares.py         tile DEF with ``spare_g05_flop`` moved       FAIL, moved, and its group spread
                        20 um east                                   over 20.22 um (limit 3 um)
check_spares.py         top DEF with ``spare_rev3_tiehi`` turned     FAIL, resized
                        into a TIELO
check_spares.py         the top's first layout, whose groups g00     FAIL, groups spread into rows of
                        to g10 went into rows of the channel         the channel
check_floorplan.py      placed tile with 23 spare flops expected     FAIL, 24 spare flops, 23 expected
gds_compare.py          the tile's base GDS against its scratch      DIFFER at record 69,016, an XY
                        metal-only change                            record
======================  ===========================================  =================================

The first of these made the script stop with a Python error on the missing
cell, which is a failure but not a report. It now names the cell and fails
in the usual way.

Four-state check
----------------

``tests/run_xprop.sh`` counted a run as finished when its log held any line
beginning with ``BENCH``, and it dropped the simulator's exit status, so a
four-state run that ended in ``BENCH FAIL`` passed. It now passes a run only
with ``BENCH PASS``, a zero exit status and no unknown output. Both versions
were run on release 1.3's RTL of ``fb463a3`` with ``out_llr[0]`` of the
output register held at 0 (``DUT_FILES`` naming the changed copy), and the
new one on the unchanged RTL.

===========================  ==============================  ==============================================
Script                       Input                           Result
===========================  ==============================  ==============================================
``run_xprop.sh`` before      ``out_llr[0]`` held at 0        exit 0, "no unknown output after reset" for
                                                             both runs, whose logs end in ``BENCH FAIL``
``run_xprop.sh`` after       ``out_llr[0]`` held at 0        exit 1, "the run did not pass" for ``snr``
                                                             and ``reg_reset`` (LLR mismatch on lane 0)
``run_xprop.sh`` after       the design                      exit 0, both runs passed
===========================  ==============================  ==============================================

The simulator exited with status 1 on the failing run as well. The branch
that fails a run on its exit status alone, with ``BENCH PASS`` printed, was
not seen to fail, since no such run was made. ``make ci`` now runs
``make test-regfile-clocks`` as well (about 2 minutes), so every own test
of ``make tests`` is a CI step.
