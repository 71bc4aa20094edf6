Release 2.0
===========

Release 2.0 holds two blocks: ``corona_sag`` at N = 768 as release 1.2 made
it (release 1.1 and its functional ECO, unchanged), and the derivative
``corona_sag_1024`` at N = 1,024, signed off inside the outline frozen at its
RTL freeze. The derivative's limits now hold that outline as a goal,
``die_area_um2`` at most 28,695.4 um2.

Run ``release-2.0`` is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit d2cae63 with an empty build folder. It rebuilt release 1.1
to GDS, the ECO of release 1.2 on its routed database, and the derivative
from its sources to GDS, ran the three sign-off configurations, the flow's
timing targets, every own check on the three layouts, the hand-off views of
the ECO layout and of the derivative, the sequential equivalence checks and
the mutant proofs of both levels. It took 8,256 s (138 minutes): 80 minutes
for release 1.1 and 1.2 (each to GDS in 3 minutes, sign-off 24 and 23
minutes, checks, views and equivalence 28) and 59 for the derivative (GDS in
4 minutes, sign-off 31, checks, views, proofs and equivalence 24). The three
sign-offs ended

.. code-block:: text

   SIGNOFF PASS corona_sag: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   SIGNOFF PASS corona_sag_eco: 29 passed; not applicable: antenna, rebuilt,
       levels, faults, record
   SIGNOFF PASS corona_sag_1024: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record

and wrote their rows of ``runs/signoff.csv``. Every other target of the run
passed.

``signoff run CONFIG --release`` on that build, once for each configuration,
then ended

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS corona_sag: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS corona_sag_eco: 30 passed; not applicable: antenna, rebuilt,
       levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS corona_sag_1024: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults

Release 1.1's final DEF and the ECO's are byte-identical to those of run
``release-1.2``, so release 1.2's layouts are as they were. Commits after
d2cae63 widen ``make derivative_bad_inputs`` and change documents, records and
the committed picture; none changes an input of a layout or of a sign-off
configuration.

What changed since the first pass
---------------------------------

The derivative's RTL is frozen. Its bench, its ECO stage and the project's
own extraction changed, each for a reason from a report or a review row.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Effect
   * - The ECO stage of the derivative repairs hold to 10 ps instead of 3 ps
       (``eco_hold_margin`` in its settings)
     - shift hold at FF was +3.9 ps at sign-off (design review D7)
     - shift hold at FF +3.9 to +12.2 ps and hold at FF +9.9 to +12.2 ps; 1,188
       more hold buffers (2,935), setup unchanged
   * - The extraction of the own checks and of the hand-off SPEF gives each
       cut the platform's resistance
     - the own check read tx_fclk at its pin 6 ps earlier than sign-off
       (design review D6)
     - tx_fclk at its pin, own check against sign-off: 411.8 and 411.5 ps
       (first pass 405.3 and 411.5 ps); on release 1.1's layout the own check
       reads 389.0 ps instead of 383.8 ps
   * - The derivative's bench finds a round's counted records by a set,
       counts each feedline in one pass, and lets idle lanes take their zero
       beat at the clock edge while the maps are written outside the
       workload
     - the runs took 42 s on the first pass, over sign-off's 40 s (DR11)
     - 52.1 s to 35.2 s under the same load; 28.2 s in this run, with no note
       from sign-off
   * - The mutant proofs run on each level's own RTL at its stabilizer count,
       and in ``make signoff``
     - the history address proof had run at 768 only
     - both proofs pass at 1,024 as at 768
   * - The link report is handed off with the views, and ``make signoff``
       builds the derivative's views
     - the derivative's views had been built only on a layout before the
       first pass's last fixes
     - the derivative's views come from its release layout and pass their
       checks

The bench
---------

Sign-off asks the twelve runs to stay under 40 s together. Two attempts were
recorded on the first pass: shorter round counts saved under 3 s, and writing
the workload's maps at a 4 ns reg_clk saved 5 s but was refused by sign-off's
power check, which takes the workload's activity at the 20 ns reg_clk. The
third attempt measured where the time goes. Map writes take 82 of the
workload's 86 us of simulated time, and 135 of 299 us in the other eleven
runs, but a profile put 36% to 53% of the time of the longest runs
(stopclk, missing, midreset) in the bench's reference model, and about a
third of missing's and midreset's time in one loop that searched a round's
counted records for every record. The model
now keeps a set of those records, counts each feedline in one pass instead
of 64, and sorts each feedline's window times once. Outside the workload,
with no traffic and zero idle beats, idle lanes take their beat at the clock
edge instead of half a beat later while the maps are written, which leaves
the pins unchanged and spares the simulator a step per beat. A beat queued
while the lanes are parked fails the run.

In a scratch build, the value and time of every change at every port of the
block were hashed over each run, and were the same before and after, as was
every line that the runs print but the simulator's timing lines. Coverage
and mutants are unchanged (100% lines, 99.4% branches, 29 of 30 and 20 of
20, the same survivor). The runs passed in the simulator too.

.. list-table:: Sign-off's bench check, the same load for both columns
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
   * - workload
     - 8.71
     - 7.42
   * - xoff
     - 1.45
     - 1.12
   * - resets
     - 1.30
     - 0.88
   * - minreset
     - 1.31
     - 0.93
   * - stopclk
     - 3.43
     - 1.90
   * - errors
     - 5.91
     - 4.95
   * - missing
     - 10.54
     - 5.20
   * - tagwrap
     - 6.54
     - 5.28
   * - disable
     - 2.22
     - 1.03
   * - collide
     - 0.50
     - 0.35
   * - access
     - 1.32
     - 0.71
   * - midreset
     - 8.88
     - 5.46
   * - All twelve
     - 52.1
     - 35.2

The load on the machine moves single runs by about a second. In run
``release-2.0`` the twelve runs took 28.2 s together on the derivative, and
sign-off's bench check printed no note.

The derivative against release 1.2
----------------------------------

Sign-off figures of run ``release-2.0``, power on the workload at TT, timing
at SS or FF, in mW, ps and um2, with the derivative's first pass (run
``d1024-first-pass``) beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Derivative, first pass
     - Derivative, release 2.0
   * - Die, um2
     - 25,335.9
     - 28,695.3
     - 28,695.3
   * - Synthesized cells, placed cells, registers
     - 51,748; 59,804; 10,568
     - 63,145; 73,380; 12,488
     - 63,145; 74,568; 12,488
   * - Cell area
     - 9,539.2
     - 11,400
     - 11,490.1
   * - Register setup at SS; output setup at SS and FF
     - +57.6; +94.8 and +82.6
     - +107.2; +89.0 and +78.9
     - +107.1; +88.9 and +78.9
   * - Hold at SS and FF
     - +24.7; +12.9
     - +33.3; +9.9
     - +33.3; +12.2
   * - Shift hold at SS and FF
     - +15.6; +6.8
     - +18.7; +3.9
     - +29.7; +12.2
   * - Shift output hold at FF
     - +8.2 (tx1_data[15])
     - +20.2 (tx1_data[6])
     - +20.2 (tx1_data[6])
   * - Port registers from the mean, core_clk (tx flops) and worst rx lane
     - 36.4; 47.1
     - 29.5; 47.3
     - 29.5; 47.3
   * - Power on the workload
     - 52.06
     - 52.77
     - 52.81
   * - Static IR drop, VDD and VSS
     - 1.58%, 1.47%
     - 1.61%, 1.47%
     - 1.61%, 1.47%
   * - Hold buffers (census)
     - 1,418
     - 1,747
     - 2,935
   * - Coverage, lines and branches; mutants
     - 100%, 100%; 29 of 30, 20 of 20
     - 100%, 99.4%; 29 of 30, 20 of 20
     - 100%, 99.4%; 29 of 30, 20 of 20

The derivative's placement, clock trees and routing are those of its first
pass up to the ECO stage, whose new hold target added 1,188 hold buffers and
moved the rest only where they were rerouted. Its timing figures other than
hold moved by 0.1 ps or less at sign-off.

Margins
-------

Shift hold at FF was the first pass's thinnest figure, +3.9 ps from
scan_in[7] through its port buffer and one hold buffer into the SI pin of
``u_reg_port.read_hold[10]``, the first flop of chain 7. That flop's clock
arrives at 180.8 ps, 20 ps after the register nearest the mean arrival
(161.0 ps), from which the input budget counts, and the ECO stage had
repaired hold only to 3 ps (flow's figure 3.5 ps). With a 10 ps target the
stage pads every path under it. Shift hold at FF is now +12.2 ps, and the
worst hold at FF in both modes is the history buffer's write data into the
history SRAM (``u_event_packer.history_buffer[13]`` to
``u_history.u_sram_0.u_memory`` wd_in[13]), whose timing view is typical
only. The next shift paths are tx beat scan hops at +12.4 ps.

tx_fclk at its pin reads 411.5 ps in sign-off's hold report (the arrival of
tx0_fclk at its port, 856.0 ps, less its edge at 444.5 ps), 411.9 ps in the
flow's own report and 411.8 ps (tx1) in the link report. The first pass's own
check read 405.3 ps because the project's extraction gave the cuts no
resistance, while sign-off's and the flow's take the platform's values
(design review D6). Run in one session on the same SPEF, the flow's measure
(the capture clock's network delay at a tx data pin) and the own check's (the
pin's arrival less the clock edge) agree to 0.1 ps, so the parasitics made
the difference. The figure at the pin is sign-off's, and the link report
handed off with the views now matches it. It is 8.2 ps inside 420 ps. The
tx beat flops hang on the same branch, 29.5 ps before the port registers'
mean (44.4 ps allowed), so moving the branch gives one margin what it takes
from the other. The divider, inverter and port buffer after the branch
match the data path from a beat flop to its pin, so that each tx_fclk edge
falls midway between data changes. The figure is left as it is.

The shift-mode output hold of the tx pins at FF is +20.2 ps at sign-off
(tx1_data[6], against the register nearest the mean arrival of the port
registers), and the flow's figure for tx1_data[15], the path that release
1.2 follows, is +26.1 ps (release 1.2: +12.3 by the flow, +8.2 at
sign-off). Both are met with the 8 ps uncertainty.

Figures kept from the first pass
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Release 2.0
     - Source
   * - Latest lane clock sink at SS
     - 193.3 ps (rx4)
     - 193.3 ps (rx4)
     - flow's timing targets
   * - Scatter, lookup result to assembly buffer, setup at SS
     - +94.5 ps
     - +94.3 ps
     - ``make thin_paths``
   * - Array read, packer to array, setup at SS
     - +100.3 ps
     - +100.7 ps
     - ``make thin_paths``
   * - Scan hop into a received-tone map, shift hold at FF
     - +10.9 ps
     - +14.8 ps
     - ``make thin_paths``
   * - Scan chains
     - 16 of 776 or 777 flops
     - 16 of 776 or 777 flops
     - ``make check_floorplan``

The scatter and the array read moved by under half a picosecond with the
ECO stage's reroutes, and the scan hop gained from the new hold target.

Own checks
----------

On each of the three layouts the flow's timing targets, the inbound skew and
pin window, outbound pin timing, insertion delay, link report, SLVT share,
floorplan and scan targets, scan shift through every chain, the scan-select
check, the four-state run after reset, the hold census and the thin paths
passed in the run. The mutant proofs passed at 768 and at 1,024, and the
derivative's views passed their checks. The equivalence check proved the
derivative's synthesized netlist equal to its RTL, and the Yosys and ABC
stand-in proved the placed netlists of both levels and the ECO netlist equal
to their synthesized netlists.

On that build, ``make check_bad_inputs check_floorplan_bad_input
check_endpoints_bad_input check_scan_select_bad_input`` (release 1.1's
layout, 18 minutes) and ``make derivative_bad_inputs`` (the derivative's
layout and views, 25 minutes) both passed, which means that each own check
failed on its damaged input with the expected message: inbound skew (a
capture flop moved), tx pin timing and insertion on placement estimates,
the link report on a cut and an emptied report, SLVT share, scan shift (a
chain tied off), the four-state run, the hold census (a hold buffer's load
removed), both mutant proofs without their guard, the sequential
equivalence (a data bit swapped), the floorplan check (a pin moved east),
the placement check (the asynchronous inputs' bound removed), the
scan-select check, and on the derivative the views' checks (a pin moved to
M4, a cut LEF, raised rx hold budgets, an abstract without lane 5's arcs).
The load-rate checks are built for release 1.1's bench only, so both runs
damaged release 1.1's load-rate inputs. The first command also damaged the
ECO patch of release 1.2, whose check failed as it must.

CI (``bash .ci/run`` with an empty HOME, in a clean clone of commit ee872c6,
which changes no input of the run's layouts) passed 16 of 16 steps in 832 s,
with the derivative's damaged-input checks and its first ``--release`` run
beside it.

What failed or went unchecked
-----------------------------

- Nothing of the run failed, and ``signoff/pending`` has no row.
- The equivalence check proves no netlist with the layout's copies of the
  clock gates; the stand-in starts from the all-zero state only.
- The tx pins' Liberty abstracts are 18 to 31 ps pessimistic against flat
  timing, since they get no common-path credit.
- The SRAMs' timing and power are estimates from typical views.
- The two ``--release`` runs of release 1.1 and 1.2 overlapped the last 16
  minutes of the make run and ran beside the damaged-input checks, so their
  times are those of a loaded machine.
- The derivative's first ``--release`` run, beside CI and the derivative's
  damaged-input checks, was ended after 294 s when the machine ran out of
  memory (a Yosys process was killed); the seven checks that had ended had
  passed. It was run again alone on the same build, and that run is the one
  given above.

