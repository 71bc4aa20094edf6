Release 1.2
===========

Release 1.2 adds STATUS.PARITY_LANE, one sticky flag a lane (interface
specification, Registers), as a functional ECO on the routed layout of
release 1.1. The RTL, scripts and bench of release 1.1 are unchanged, and
make rebuilds its routed database as before. ``eco/rtl.patch`` and
``eco/bench.patch`` hold the change, which make applies to a copy under
``build/eco/src``.

Run ``release-1.2`` is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit b2fb0d2 with an empty build folder. It rebuilt release
1.1 to GDS, then the ECO on its routed database, ran both sign-off
configurations, the flow's timing targets and every own check on both
layouts, and the hand-off views of the ECO layout. The two sign-offs ended

.. code-block:: text

   SIGNOFF PASS corona_sag: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   SIGNOFF PASS corona_sag_eco: 29 passed; not applicable: antenna, rebuilt,
       levels, faults, record

and wrote their figures to ``runs/signoff.csv``. Every other target of the
run passed, and the run took 87 minutes. ``signoff run --release`` on that
build then ended

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS corona_sag: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS corona_sag_eco: 30 passed; not applicable: antenna, rebuilt,
       levels, faults

The ECO
-------

The patched RTL is synthesized by the frozen script (51,748 cells against
51,229, since synthesis restructures more than the change). The patch is then
worked out between the routed netlist of release 1.1 and that new netlist
(``flow/eco_patch.py``). Both are simulated on the same random values of the
ports and of every register and SRAM output, which keep their names. A
register whose input differs is changed: the eight new flags and
``access_rdata`` bits 8 to 15. Their cones are copied from the new netlist
back to the first net whose value some routed net already has, and that net
is reused. The patched routed netlist is then simulated again on patterns of
another seed and must equal the new netlist at every register, SRAM and
output, or the stage stops.

.. code-block:: text

   changed endpoints: 8
   new registers: 8
   new cells: 68
   PASS  every register, macro and output input of the patched routed netlist
         equals the patched netlist's on 49152 patterns of seed 2

``flow/eco_netlist.tcl`` reads release 1.1's final database, takes out the
fillers and opens an incremental global route. It adds the 68 gates and the
eight flags as scan flops, connects the changed registers, and removes the
48 gates left driving nothing. Each new cell goes to the mean place of the
cells on its nets and then to the nearest free site, with every other cell
locked. Each flag is stitched into its chain just ahead of the nearest scan
flop of the ungated core_clk tree whose leaf has room, and takes that leaf
and the nearest scan_en leaf with room. The global and detailed routes follow
in the same session. ``flow/eco_finish.tcl`` times the extracted layout,
repairs only the check that misses, fills and writes the final views. Setup
missed by 2.1 ps at SS on four of the new flags' inputs, whose STATUS write
decode, a net of release 1.1 that the patch reuses, now drives 16 more pins.
The setup repair closed it with 20 buffers and inverters and sized up three
new gates. Hold was met and not repaired.

.. code-block:: text

   scene          wns (ps)   tns (ps)  hold (ps)   hold tns
   func_slow          -2.1       -4.2       25.1        0.0    before repair
   func_slow          46.1        0.0       25.1        0.0    after

Report excerpts
---------------

From the ECO's sign-off in the run (``build/eco/checks/signoff.log`` and its
report):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 230 s
           note: placement: frozen.except allows 48 changes
           note: clock_tree: frozen.except allows 8 changes
   PASS  equiv        6 of 6 items passed, 486 s
   PASS  rtl          6 of 6 items passed, 1161 s
   PASS  power        12 of 12 items passed, 1216 s
   PASS  gatesim      24 of 24 items passed, 1864 s
   PASS  mutants      2 of 2 items passed, 1913 s
   PASS  goals        10 of 10 items passed, 0 s
   cells_moved 0 (at most 0)       cells_added 96 (at most 300)
   cells_removed 48 (at most 150)  nets_rerouted 316 (at most 1187)
   power_mw 52.058 (at most 57.6)
   hold/shift/FF 0.006829 ns, g_lane[2].u_rx_fifo.rec_data[4] to
                 g_lane[2].u_map_lookup.tone_map[0][3][9]/SI
   output_hold/shift/FF 0.008249 ns, u_tx_lane_1.data[15] to tx1_data[15]

From ``make eco_checks`` in the run:

.. code-block:: text

   SCAN PASS  16 chains shifted 822 cycles
   KNOWN PASS  controls known after reset, 5 register accesses, tx0_frame high in 51 cycles
   PASS  every lane and core_clk within budget at SS and FF
   PASS  1418 hold buffers classified
   PASS  scan chains: 16 chains of 656 to 662 flops, 0 scan flops outside
   PASS  scan enable tree: 0 scan enables not reached from scan_en, widest net drives 24 inputs, limit 24
   check_floorplan: PASS, 21 checks

ECO figures
-----------

Sign-off's frozen check compares the final DEF with release 1.1's routed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2
   * - Cells moved
     - 0
     - 0
   * - Cells added
     - at most 300
     - 96: 8 flags, 68 gates of the cones, and 20 buffers and inverters of
       the setup repair
   * - Cells removed
     - at most 150
     - 48 gates of the old read data cones
   * - Cells resized
     - none set
     - 0
   * - Nets rerouted
     - at most 2% of the 59,351 signal nets of release 1.1's routed DEF
       (``USE SIGNAL``), 1,187
     - 316 (0.53%)
   * - Ports, pins, pin order, outline, M8 and M9
     - unchanged
     - 0 changes
   * - Placement
     - no cell of release 1.1 moved or removed
     - 48 changes, the removed gates, each named under ``[frozen] except``
   * - Clock tree
     - unchanged
     - 8 changes, the new flags as sinks, under ``except``

Before and after
----------------

Sign-off figures, power on the workload at TT, timing at SS or FF, in mW,
ps and um2. The three thinnest margins of release 1.1 come first. The shift
setup figures are sign-off's figure ``setup_slack_shift_SS_ns`` of run
``release-1.2`` for each configuration, the worse of the register setup and
the recovery of the asynchronous resets, here the recovery. The flow's own
reports (``timing_shift_slow.txt``) give +477.9 and +477.7 ps. An earlier
version of this table gave +557.1 and +557.0 ps, which are sign-off's items
``setup/shift/SS`` alone, the register setup without the recovery check.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - release-1.2
   * - Hold, shift FF (scan hop into a received-tone map of lane 2)
     - +6.875
     - +6.829
   * - Output hold, shift FF (tx1_data[15])
     - +8.776
     - +8.249
   * - Pin hold at SS, rx2 and rx3 (link report)
     - +26.0, +26.1
     - +26.0, +26.1
   * - Power on the workload
     - 52.04
     - 52.06
   * - clock network, registers, logic, SRAMs
     - 4.29, 3.43, 1.97, 42.35
     - 4.29, 3.44, 1.97, 42.35
   * - Cells after synthesis, placed cells, registers
     - 51,229; 59,756; 10,560
     - 51,748; 59,804; 10,568
   * - Cell area
     - 9,531.6
     - 9,539.2
   * - Setup WNS, func SS and shift SS
     - +57.8, +480.4
     - +57.6, +480.3
   * - Hold WNS, func SS and FF
     - +24.7, +12.9
     - +24.7, +12.9
   * - Hold WNS, shift SS
     - +15.6
     - +15.6
   * - Output setup and hold, func SS (tx pins)
     - +94.8, +39.2
     - +94.8, +39.2
   * - tx window before and after the edge, SS (link report)
     - 425.7, 369.2
     - 425.7, 369.2
   * - core_clk latency and skew at SS (own check)
     - 295.4, 53.8
     - 296.0, 54.3
   * - tx flops from the core_clk mean, SS
     - 36.2
     - 36.4
   * - Hold buffers (census)
     - 1,418
     - 1,418
   * - Static IR drop, VDD and VSS
     - 1.58%, 1.47%
     - 1.58%, 1.47%

The ECO moved no cell of release 1.1, so the figures moved only through the
new loads and the rerouted wires. The shift hold on the lane 2 scan hop,
far from the edit, lost 0.046 ps, which is the change in coupling and in
the shared clock buffers' load that the rerouted nets and the eight new
sinks bring. The tx1_data[15] path is the same to 0.01 ps in the flow's own
timing (174.98 and 174.99 ps at FF); sign-off measures the output hold
against the register nearest the mean clock arrival of the port registers,
which moved from 172.1 to 172.3 ps with the new sinks, and the register it
picks moved with it. The hand-off constraints of the shift mode at FF name a
different register for the same reason (Corona-SAG integration notes,
section Release 1.2). Neither figure was held exactly, though the ECO was to
keep them. Both are met with the 8 ps uncertainty.

Trials
------

The trials ran the ECO stages on the routed database of release 1.1 as make
builds it, with the RTL patch alone.

``eco-trial-route``: the first stage placed the new cells and ended with
``global_route -end_incremental``, and a second stage read the saved database
and ran ``detailed_route``. That route began with 5,006 violations, rose to
23,498 and stopped after four rounds with 2,321 left, most of them shorts and
end-of-line spacing on M2 and M3 where the new gates gathered (73 to 77 um
across, 49 to 66 um up: ``more nets than tracks``). With four free sites on
either side of each new cell, 2,222 were left. Run in the same session as the
incremental global route, the same ``detailed_route`` took up 20 nets from
the parts of their wires that the global route had released, and closed in
four rounds with no violation in under 3 s. The edit and both routes now
stand in one stage.

``eco-trial-hold``: the finish stage found setup at -11.0 ps at SS on the new
flags' inputs and ran both repairs. Setup closed with 15 buffers, but the
hold repair, which found no violation, padded 261 endpoints of release 1.1
that met hold by a few ps, with 52 buffers. Each repair now runs only where
its own check misses.

``eco-trial-equiv``: the whole sign-off of that layout failed equiv and rtl
on ``u_reg_block.access_rdata[14]``, and gatesim on the ``errors`` run of the
final netlist. The patch had reused a routed net that equalled the patched
netlist's net on every pattern of the first draw (8 blocks of 1,024, with one
share of ones for all variables in a block) but differs where an address and
a drop count meet. A simulation with a share of ones for each variable found
the difference in 30 of 65,536 patterns. The draw now alternates the two
kinds of block, 48 blocks in all, and the patched routed netlist is simulated
again on another seed before the patch is written; a first pass of one block
fails that check (``make check_eco_patch_bad_input``). The same sign-off read
the tx pins' output setup at SS 38.7 ps lower (94.8 to 56.1 ps) and their
shift hold at FF 14.1 ps higher, because of the 52 hold buffers.

``eco-trial-scan``: the floorplan check failed the scan enable tree. The new
flops had taken the scan enable of the flop that each precedes, and since
they chained behind each other, one scan_en leaf drove 32 inputs against the
limit of 24. Each new flop now precedes a flop of release 1.1 on a clock leaf
with room, and takes the nearest scan_en leaf with room.

Checks
------

- Sign-off's equiv check proved the ECO netlist against the resynthesized
  patched netlist (486 s), and its rtl check against the patched RTL
  (1,161 s). Its gatesim check ran the twelve runs on both netlists from
  three random start states and from all ones, and passed.
- The patched bench passed its twelve runs on the patched RTL, with lines
  and branches at 100% and 29 of 30 and 20 of 20 mutants caught; the
  survivor is release 1.1's history address latch, which
  ``make check_mutant_proofs`` proves changes no output. The draw put no
  mutant in the new flag logic. A draw with seed 2, run once outside make,
  put one there (``drop_clear[0]`` stuck at 1), which the ``errors`` run
  caught. The patched bench, run once outside make on the RTL of release
  1.1, failed its ``errors`` run with 65 errors of the bench and 42 of the
  model, such as ``read 004 gave 00000000, expected 0000ff00``.
- ``make check_eco_patch_bad_input`` fails as it must: with one block of
  patterns the patch misses 15 endpoints, which the second simulation finds.
- ``make eco_equivalence``, the project's equivalence check of the ECO netlist
  against the patched RTL, ended ``INCONCLUSIVE (exit 2): no-proof`` with
  7,783 registers without partner, as on the placed netlist of release 1.1,
  because it pairs no copy of a clock gate (``tools/README.rst``).
- Yosys and ABC stand in for it (``make eco_seq_equivalence``): the ECO
  netlist equals the resynthesized patched netlist, sequentially from the
  all-zero state with scan_en and test_mode at 0 (``Networks are
  equivalent``, 88 s in ABC, 6 minutes in all), and the placed netlist of
  release 1.1 equals its synthesized netlist (27 s in ABC). These ran on a
  build whose final DEFs equal the run's byte for byte, since the targets
  came after the run's commit. The ECO netlist with one register loading
  its neighbour's data fails with a counterexample
  (``make check_seq_equivalence_bad_input``, 192 s in ABC). A damaged copy of
  a clock gate gave no verdict within 45 minutes, which the check counts as a
  failure; no counterexample was shown for it.
- CI (``bash .ci/run``, empty HOME) passed 9 of 9 on commit b7f9800 in
  24 minutes, with this run going on the same machine; the patched bench
  step took 476 s and the sequential equivalence of the placed netlist
  279 s.

Not run: the scan and lock-up latch paths are outside every equivalence
proof here (scan_en held at 0), as before, and are covered by the scan
shift simulation. The one-cycle cases of the flags are swept on one lane
each.
