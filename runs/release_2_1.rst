Release 2.1
===========

Release 2.1 holds three blocks: ``corona_sag`` at N = 768 as release 1.2
made it, the derivative ``corona_sag_1024`` at N = 1,024 as release 2.0 made
it, and its speed grade ``corona_sag_1024_1250`` at an 800 ps core_clk in
the derivative's die (``runs/grade_1250.rst``).

The run
-------

Run ``release-2.1`` is one ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_PARTS=2`` in a clean checkout of commit 454218c with an empty build
folder. It rebuilt release 1.1 and its ECO, the derivative and the speed
grade to GDS, ran the four sign-off configurations with ``--record``, the
flow's timing targets and every own check on the four layouts, the hand-off
views of release 1.2, of the derivative and of the grade, the sequential
equivalence checks, the mutant proofs of each level, and the comparison of
the grade's LEF with the derivative's. Two parts ran side by side: the
derivative and the grade first, then release 1.1 and 1.2 once the
derivative's part had ended. The run started at 08:24 and had not ended at
about 13:00, when this record was written at the session's close: its release
part was then writing the ECO's views, with the sequential equivalence of
the placed and ECO netlists and the grade's LEF comparison still to run.
Every target before that had passed, and every failure of the run is one of
the sign-off verdicts below. In the derivative's and the grade's parts the
flow's timing targets, every own check, the hold census, the thin paths,
the views with their checks, the mutant proofs, the sequential equivalence
and the equivalence of the synthesized netlist passed; in the release part
release 1.1's timing targets, own checks, hold census, thin paths and mutant
proofs and the ECO's timing targets and own checks had passed.

The four sign-offs ended:

.. code-block:: text

   SIGNOFF PASS corona_sag: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   SIGNOFF PASS corona_sag_eco: 29 passed; not applicable: antenna, rebuilt,
       levels, faults, record
   SIGNOFF FAIL corona_sag_1024 (not signed off): 27 passed; failed: rtl; not
       applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL corona_sag_1024_1250 (not signed off): 24 passed; failed:
       gatesim; open: bench, coverage, mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record

The derivative's sign-off failed one check, rtl, whose reading of the RTL
did not end within its 15-minute time-out while the machine's memory was
full: the two sign-offs side by side and the writing of the grade's views
in another build folder shared the 48 GB, and about 20 GB had gone to
swap. Every other check of the
derivative passed. The grade's sign-off failed gatesim besides its open
items: on the final netlist the errors run, which ends only at its watchdog
at 800 ps, gave no verdict within the 20 minutes allowed under that load,
and sign-off then left the access, collide, disable and midreset runs of the
final netlist unrun. The bench, coverage and mutants checks were open on the
grade's pending rows, and every other check passed.

``signoff run CONFIG --release`` on that build, each with its own output
folder, then ended:

.. code-block:: text

   PASS record 22 of 22 items passed, 0 s
   SIGNOFF PASS corona_sag: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
   corona_sag_eco: not ended when this record was written (see below)
   PASS record 22 of 22 items passed, 0 s
   SIGNOFF PASS corona_sag_1024: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults

Layouts
-------

Release 1.1's final DEF, the ECO's and the derivative's are byte-identical to
those of run ``release-2.0`` (rebuilt on this machine from commit d2cae63
for the comparison). The grade's final DEF is byte-identical to that of run
``g1250-delay``.

The grade against the derivative
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure, sign-off unless named
     - corona_sag_1024 (888.9 ps)
     - corona_sag_1024_1250 (800 ps)
   * - Register setup at SS
     - +107.1 ps
     - +78.9 ps (write_index of lane 3's map lookup to an entry gate of
       the array)
   * - tx output setup at SS and FF
     - +88.9 and +78.9 ps
     - +21.1 and +24.7 ps (tx1_frame)
   * - tx output hold at SS and FF
     - +45.2 ps at SS
     - +18.9 and +49.4 ps (tx0_data[11])
   * - Hold at SS and FF
     - +33.3 and +12.2 ps
     - +23.4 ps (rx6_data[15] into its capture flop) and +13.2 ps (rx7's
       rise_data[12] into the FIFO word)
   * - Shift hold at SS and FF
     - +29.7 and +12.2 ps
     - +23.0 and +8.4 ps (lane 5's FIFO rec_data[15] into the SI of
       fall_beat[15])
   * - tx data valid before and after the edge at SS (own check)
     - 374.4 and 330.8 ps at 800 ps, 418.9 and 375.2 ps at 888.9 ps
     - 353.6 and 348.9 ps (tx0), 351.1 and 354.0 ps (tx1)
   * - tx_fclk at its pins at SS (own check)
     - 411.8 ps
     - 401.7 and 397.0 ps
   * - Capture flops' clock at SS, inbound hold at SS (own check)
     - 150.3 ps, +41.7 ps (200 ps window)
     - 147.0 ps, +23.4 ps (180 ps window)
   * - Port registers from the mean, tx and rx
     - 29.5 of 44.4 ps, 47.3 of 88.9 ps
     - 28.7 of 40.0 ps, 47.2 of 80.0 ps
   * - Power on the workload, TT
     - 52.8 mW
     - 59.5 mW
   * - Static drop VDD and VSS
     - 1.61% and 1.47%
     - 1.78% and 1.62%
   * - Cells synthesized and placed, SLVT
     - 63,145 and 74,568, 3.7%
     - 61,850 and 74,065, 10.3%
   * - Hold buffers
     - 2,935
     - 2,137

The thinnest margins of the grade are its shift hold at FF, +8.4 ps on a
scan hop of lane 5's FIFO, under the 10 ps to which its ECO stage pads hold,
and the tx output setup at SS, +21.1 ps, which the recentering sets on
purpose against the hold side's +18.9 ps.


What went unchecked or failed
-----------------------------

- The grade's sign-off is not PASS on any run: its bench fails two runs for
  limits of the locked bench, and coverage, mutants and gate-level
  simulation of those runs follow (``tb/pending``, design review G4).
  ``signoff run --release`` was not run on the grade: the release bars
  refuse open items, and the session's time went to the release runs of
  the other three configurations, which started as soon as each one's
  make-run sign-off had ended.
- The derivative's make-signoff rtl check ended on its time-out under
  memory pressure; its ``--release`` run on the same build, beside the make run's later
  parts, ended SIGNOFF PASS with 29 checks and the record 22 of 22.
- The run's last targets had not ended when this record was written: the
  ECO's views, the sequential equivalence of release 1.1's placed netlist
  and of the ECO netlist, and ``make grade_compare_lef``. The LEF
  comparison was run by hand on the run's two LEFs and passed (301 pins and
  39 supply shapes equal). The ECO's ``--release`` run had passed 24 checks
  (rtl, power, ir, clocks, bench and macros among them) and was in its last
  ones; its end is not recorded.
- The grade's damaged-input target was not run in full in this release.
  Its new parts were seen to fail as they must: the LEF comparison on a copy
  with tx0_fclk moved by 0.144 um and on a cut LEF (``make
  grade_compare_lef_bad_input``), and the insertion check with the capture
  limit lowered to 140 ps (every lane FAIL at 146.4 to 147.0 ps). The own
  checks themselves are the derivative's, seen to fail on its damaged
  inputs in run ``release-2.0``.
- CI was timed on commit 49ec009 with the release run's first hour and
  other runs beside it (22 of 22 in 2,497 s), not on an idle machine.
- The derivative's bench took 70 s in this run's sign-off under that load,
  against 28.2 s in run ``release-2.0``; the grade's took 105 s, with
  ``errors`` running to its watchdog.

