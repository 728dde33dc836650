Release run
===========

``make -j 3 signoff`` is the release run. It builds both revisions from a
clean checkout to GDS with their hand-off, runs ``signoff run --release`` on
each of the five configurations as soon as what it reads is built, and then
the project's own checks of both revisions in four lanes. An own check that
fails while signoff/pending holds its row is reported open, and one that
passes while its row is still there fails, since the row must then go.

The ECO engine on the fifth pass
--------------------------------

Before the release run, the ECO engine (the fifth pass's top and tiles with
the ECO bank) was checked in the build folder of the fifth pass, with the
scripts of commit a49647a.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make eco-final-check
     - pass: SLVT 0 of 25,666 cells in the ECO bank
   * - make eco-flat-SS
     - pass: setup +12.2 ps, hold +19.1 ps; across partitions +42.2 and
       +31.6 ps
   * - make eco-flat-FF
     - pass: hold +1.7 ps, setup +223.2 ps; no hold path across partitions
       among the 2,000 worst endpoints
   * - make eco-scan-top
     - pass: 13 chains, 21,063 scan flops (the bank's two chains 1,713 and
       1,707)
   * - make -j 2 handoff
     - both revisions in 12 minutes, 24 files each; the ECO manifest lists
       11 files that differ from the base's
   * - signoff run signoff/hadar_dce_eco.toml --record -j 7
     - stopped with drc still running, after every other check had passed;
       no report was kept and no figure was recorded
   * - make eco-interface-SS, eco-interface-FF, eco-clock, eco-four-state,
       eco-ir-share
     - not run on this layout

The flat figures equal the base engine's at SS because the worst paths of
both lie in the top, which the ECO does not touch. The ECO bank's function
checks were run as the release run makes them, with the two ECO runs
(fill_win, out_of_step) in its design beside the ten base runs that the
release counts: design, bench, coverage, gatesim and mutants pass, lines and
branches at 100%, mutants 30 of 30 and 19 of 20 control, with the survivor
that doc/verification.rst lists.
