==========================================
Release 1.0: one run with the release bars
==========================================

Release 1.0 was built by one ``make -j2 signoff NUM_CORES=7 SIGNOFF_CORES=7
SIGNOFF_FLAGS=--release`` in a fresh clone of commit b22f7dd, from an empty
build. ``--release`` runs every check with the release bars, under which nothing
may be open, and compares the figures with ``runs/signoff.csv`` without writing
it. The RTL is that of commit f1f56a7, frozen and unchanged.

Since pass-3 only the bench, the hand-off views and the project's own checks had
changed. The bench gained every trigger mode with and without the slope rule
and holdoff, age and overrun-count saturation and resets at every phase of a
transfer, and ``signoff/trig_asap7.toml`` a planted fault (the mark of mode 6
one cycle late), which must fail the bench. The views' timing models are now
written without the SDC's loads and with the drivers' slews, and ``make
signoff`` also checks the views and writes the port tables. No flow input
changed, so every stage hash was that of pass-3, from synthesis to the ECO.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - ``trig_asap7``
     - ``trig_ihp``
   * - verdict
     - ``SIGNOFF PASS``, release bars, 29 passed, 5 not applicable
     - ``SIGNOFF PASS``, release bars, 29 passed, 5 not applicable
   * - setup, slow corner
     - +47.4 ps
     - +0.125 ns
   * - hold, fast corner
     - +2.8 ps
     - +0.026 ns
   * - ECO
     - nothing to repair, no routing started
     - 3 cells resized, 9 nets rerouted
   * - power, static drop
     - 26.9 mW, 1.15%
     - 100.9 mW, 0.131%
   * - own checks
     - ``OWN CHECKS PASS``
     - ``OWN CHECKS PASS``
   * - views check
     - abstract and timing pass, wrapper within 13.1 ps of flat
     - abstract and timing pass, wrapper within 0.018 ns of flat
   * - port table
     - worst setup 166.3 ps (``scan_out[0]``), worst hold 3.7 ps
       (``scan_in[6]``)
     - worst setup 0.608 ns (``scan_out[0]``), worst hold 0.026 ns
       (``smp_in_data[7]``)
   * - figures against ``runs/signoff.csv``
     - ``record`` passed, 21 of 21 figures, all equal
     - ``record`` passed, 21 of 21 figures, all equal

The ``trig_ihp`` sign-off, from the run's log:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 67 s
    PASS  gatesim      24 of 24 items passed, 670 s
    PASS  mutants      2 of 2 items passed, 791 s
    PASS  drc          3 of 3 items passed, 828 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS trig_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The ``trig_asap7`` sign-off, with the planted fault caught:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 450 s
    PASS  gatesim      24 of 24 items passed, 597 s
    PASS  drc          3 of 3 items passed, 746 s
    PASS  mutants      2 of 2 items passed, 774 s
    PASS  faults       1 of 1 items passed, 101 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS trig_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    faults mark_delay: caught by bench:run/test=workload,reg_period_ns=10: BENCH FAIL
    t=3350000 core_edge=4186 reg_edge=335: trg_valid 0, expected 1 (expected lane 15 ...

The whole run took 2 h 47 min, of which
ASAP7 detailed routing took 114 min on 7 threads and again cleared its
violations in the order of pass-3 (9,181, 1,243, 988, 28, 0). The IHP ECO
again resized 3 cells and rerouted 9 nets.

The release's IHP sign-off caught 27 of 30 mutants. Its third survivor, bit 12
of entry 13's block stamp stuck at 0, was not reached by any run, and a later
commit added a test to ``long`` that catches it (verification document,
section Age and overrun saturation). Release 1.0
is therefore signed off with that survivor, within the bar of 26 of 30.

The port tables that the run wrote equal those of the integration notes, which
had been written from the pass-3 databases, line for line below their headers.
The views check gave the same figures as on pass-3's databases (integration
notes, section Hand-off views).

.. figure:: images/release_asap7_eco.png
   :width: 60%

   ``trig_asap7`` of release 1.0, cells by unit (as pass-3).

.. figure:: images/release_ihp_eco.png
   :width: 60%

   ``trig_ihp`` of release 1.0, cells by unit (as pass-3).

CI (``.ci/run`` with an empty home folder, in a fresh clone of b22f7dd) passed
at the same commit: ``8 passed, 0 failed`` in 738 s. It passed again at commit
ebe0170, which adds the stamp test, in 646 s.

What was not run
================

The mode-6 fault is planted only by the ASAP7 configuration, because the RTL
and the bench are the same on both levels. Both levels' sign-offs ran their
mutants (``mutants`` passed on each, IHP catching 27 of 30, as above); only
the project's own ``make mutants`` runs them on ASAP7 alone. Nothing else was
skipped or waived.

*Corrected after the release:* this section first said that mutants ran on
ASAP7 only, which the run's own log above contradicts.
