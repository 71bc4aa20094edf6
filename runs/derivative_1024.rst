Derivative at 1,024 stabilizers: first synthesis and first full pass
====================================================================

The derivative ``corona_sag_1024`` is release 1.2's block at N = 1,024
(block plan, Derivative at N = 1,024). Its sources are release 1.1's RTL and
bench with the patches of release 1.2 and those of ``derivative/`` applied to
a copy under ``build/corona_sag_1024/src``, and ``make derivative`` builds and
checks it alone in ``build/corona_sag_1024``. The runs below took it from its
first synthesis to its first full pass.

First synthesis
---------------

Run ``d1024-synth`` is the frozen synthesis script on the derivative's RTL,
with no parameter override.

Synthesis reported 63,155 cells, 12,488 of them registers, and an area of
12,690.6 um2, with the clock missed by 23 ps by its own estimate of the
layout. The unit report and the SLVT check gave:

.. code-block:: text

   cells 63155, flops 12798, buffers 125, ties 2, macros 10, logic_cells 63028, area 12690.4 um2
   SLVT share 4.2% (limit 32%)

The flops of the unit report count the 310 clock gates with the 12,488
registers. The same script gives 51,239 cells and 10,560 registers at
N = 768. The cell count is under the limit of 98,000, and the estimate's miss
of 23 ps is on a tx beat flop's path to its pin, as at 768. The floorplan
stage reads the netlist's LEF areas, 9,336.7 um2 of standard cells and
3,511.2 um2 of SRAMs, from which the outline follows (block plan, Derivative
at N = 1,024, Outline): 488 rows of 3,928 sites, a core of 212.112 by
131.760 um and a die of 214.272 by 133.920 um (28,695.3 um2), aspect 1.6000,
at 45.97% starting utilization. The derivative's RTL is frozen at this
synthesis with this outline.

The lanes at placement
----------------------

Run ``d1024-free`` placed, routed and streamed the derivative with release
1.1's flow and only the outline changed. Placement met setup with 75.8 ps at
SS with ideal clocks, and routing left no overflow and no DRC error, but the
flow's lane targets failed on the routed layout:

.. code-block:: text

   FAIL rx3_fclk capture latency                    205.0 <=  200.0
   FAIL rx3 capture hold slack                      -14.7 >=    0.0

The larger array had drawn the FIFOs of lanes 3, 5, 6 and 7 and part of
their capture flops far east of their pins: rx3's FIFO flops lay between x =
154 and 167 um against its pins near 68 um, and its capture flops spread
from 61 to 156 um. rx3's register tree then spread over 158 ps, the flow
put five delay cells ahead of its capture buffer to keep the capture flops
within reach of the lane's mean arrival, and the capture clock came too late
for the inbound hold at SS.

Placement now holds each lane's capture flops, FIFO and clock mux to the
lane's column of the south band, a slot of 19.479 um and 30 um deep, during
global placement (``lane_band`` in the derivative's settings, 0 for release
1.1). In run ``d1024-regions`` the columns stayed in the database, and the
detailed placer then kept every other cell out of them, port and clock
buffers too. The lanes' trunk and hub buffers landed 30 um north of their
flops or east of lane 7, every lane tree arrived about 50 ps later, and
rx6's capture clock missed at 206.3 ps. The columns are therefore dropped
after global placement (run ``d1024-columns``), once the lanes have their
places. Every lane's FIFO and capture flops then stay in its column, the lane
trees end between 182 and 194 ps, and every flow target passed.

.. list-table::
   :header-rows: 1

   * - Run
     - rx capture clock, worst lane (ps)
     - Lane tree, latest sink (ps)
     - Inbound hold at SS, worst lane (ps)
     - Setup at SS (ps)
   * - d1024-free
     - 205.0 (rx3)
     - 252.7 (rx3, placement estimate)
     - -14.7 (rx3)
     - +65.0
   * - d1024-regions
     - 206.3 (rx6)
     - 239.6 (rx6)
     - +2.5 (rx6)
     - +63.0
   * - d1024-columns
     - 149.9 (rx7)
     - 193.5 (rx4)
     - +42.1 (rx7)
     - +57.3

The floorplan check on run ``d1024-columns`` then failed one item:

.. code-block:: text

   FAIL  scan enable tree: 0 scan enables not reached from scan_en, widest net drives 25 inputs, limit 24

The scan enable tree had 24 buffers at its top, beside the scan_en port's
own input, 25 loads on the port net. The first fix counted the port's own
input and gave the tree one more level (run ``d1024-scan-level``). The
floorplan check then passed, but the first ``make signoff`` of the derivative
failed sign-off's electrical check:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 479 s
         fail slew/func/SS: 25 pins over; worst scan_en_buffer_1_15/A 0.7595 ns (at most 0.32)

That sign-off was then killed by the kernel for lack of memory, with two more
sign-off runs beside it, so its later checks gave no result.

The new level was one buffer driving the 24 level-1 buffers across the whole
core, on a net that the flow holds dont_touch, while the repair stage rebuffers
only the port net itself. Where the top level and the port's own inputs would
exceed the limit, those inputs now join the tree's loads instead, and the port
drives 24 buffers, as at 768. That layout then overflowed one vertical gcell
edge of the array by a track of 22 at global routing, at (144.8, 75.8) um
with 28.5% of the resources used, and the derivative's vertical layers now
keep back 0.03 less (``routing_adjustments`` in its settings). Release 1.1's
layout is unchanged by each of these fixes: rebuilt with the new scripts, its
final DEF is byte-identical to run ``release-1.2``'s.

The first make signoff
----------------------

Run ``d1024-make`` is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit 172abd4 with an empty build folder. It rebuilt release
1.1 and its ECO, and both sign-offs ended as in run ``release-1.2``:

.. code-block:: text

   SIGNOFF PASS corona_sag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS corona_sag_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with every own check of both layouts passing, in 75 minutes, with CI running
beside it for the last 13. The derivative then reached GDS, and its sign-off
failed three checks:

.. code-block:: text

   FAIL  clocks       36 of 37 items passed, 1232 s
         fail port_skew/func/SS/core_clk: 0.045034 ns (at most 0.044445), u_tx_lane_0.data[6]$_SDFF_PP0_/CLK
         at 0.2331, mean 0.2782; 28 of 49 port registers over
   ERROR ir           0 of 1 items passed, 1263 s
   FAIL  power        11 of 12 items passed, 1263 s
         fail period/reg_clk: the workload test=workload runs reg_clk at 4 ns, and the mode func signs it
         off at 20 ns; pass the bench that period in power.workload
   SIGNOFF FAIL corona_sag_1024 (not signed off): 25 passed; failed: power, ir, clocks

The tx beat flops arrived 45.0 ps before core_clk's mean arrival against the
44.4 ps that sign-off allows a port register. The larger array puts the
register tree's mean about 10 ps later than at 768, and the tx branch had
already added the two stages it may add: its flops were still 27.4 ps
before the mean on placement estimates, against the flow's aim of 20. The
derivative's branch may now add a third stage, and its limit is 290 ps, since
the divider, inverter and port buffer take 124 ps at SS and tx_fclk must stay
under 420 ps. With the third stage the flops are 10.9 ps before the mean on
estimates, the branch takes 287.8 ps and tx_fclk reaches its pin at 412.0 ps.

Power and IR failed because the derivative's workload wrote its 512 map words
at the 4 ns reg_clk of the other runs, to save bench time, and sign-off takes
the activity of that run at the 20 ns reg_clk that the functional mode
signs off. The workload writes its maps at 20 ns again. Release 1.1's and
1.2's rows of ``runs/signoff.csv`` came out unchanged. The run was stopped
during the derivative's own checks, since its layout was to change.

Release 1.1 and 1.2 with the record check
-----------------------------------------

An earlier ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ac13a9f (run ``d1024-scan-level``) rebuilt both releases, whose final
DEFs equal run ``release-1.2``'s, and both sign-offs passed there too. The
sign-off command was then run on that build without ``--record``, so that it
compared each run's figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS corona_sag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS corona_sag_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The scripts that changed after that commit (the scan enable tree's top and
the derivative's own settings and bench) were each checked by rebuilding
release 1.1 in place, which gave its final DEF byte-identical again.

The first full pass
-------------------

Run ``d1024-first-pass`` is ``make derivative_signoff SIGNOFF_FLAGS=--record``
in a clean checkout of commit 94a6191 with an empty build folder: the
derivative from its sources to GDS, its whole sign-off, the flow's timing
targets, every own check, the hold census, the thin paths and both
equivalence checks. The sign-off ended

.. code-block:: text

   PASS  bench        24 of 24 items passed, 846 s
         note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1988 s
   SIGNOFF PASS corona_sag_1024: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the derivative's rows of ``runs/signoff.csv``. No check missed, so
``signoff/pending`` has no row. The record check of the derivative has not
run yet against those rows. Every flow target and own check passed. The
run took 51 minutes: 3 to GDS, 33 of sign-off and the rest for the own checks
and the two equivalence checks.

.. image:: ../doc/images/corona_sag_1024_routed.png
   :width: 500
   :alt: routed layout of the derivative

.. list-table::
   :header-rows: 1

   * - Figure
     - d1024-first-pass
     - Release 1.2
     - Source
   * - Synthesized cells, placed cells, registers
     - 63,145; 73,380; 12,488
     - 51,748; 59,804; 10,568
     - sign-off
   * - Setup at SS, registers and outputs
     - +107.2 ps; output +78.9 ps (FF)
     - +57.6 ps
     - sign-off
   * - Hold at SS and FF
     - +33.3 ps; +9.9 ps
     - +24.7 ps; +12.9 ps
     - sign-off
   * - Shift hold at SS and FF
     - +18.7 ps; +3.9 ps (scan_in[7] to u_reg_port.read_hold[10] SI)
     - +15.6 ps; +6.8 ps
     - sign-off
   * - Shift output hold at FF
     - +20.2 ps (tx1_data[6])
     - +8.2 ps (tx1_data[15])
     - sign-off
   * - Scatter and array read at SS, flow's extraction
     - +94.5 ps; +100.3 ps
     - +62.7 ps; +94.3 ps
     - ``make thin_paths``
   * - Scan hop into a received-tone map, shift hold at FF, flow's extraction
     - +10.9 ps (lane 0, tone map to tone map)
     - +7.1 ps (lane 2, FIFO to tone map)
     - ``make thin_paths``
   * - tx1_data[15] shift output hold at FF, flow's extraction
     - +24.6 ps
     - +12.3 ps
     - ``make thin_paths``
   * - Inbound spread a lane, SS and FF
     - at most 11.6 ps and 3.8 ps; window at least +205.6 ps setup and
       +43.2 ps hold at SS
     - 13.1 ps and 3.7 ps; +205.9 ps and +26.0 ps
     - ``make link_report``
   * - Outbound valid before and after a tx_fclk edge, SS
     - 419.5 ps and 376.2 ps
     - 425.7 ps and 369.2 ps
     - ``make link_report``
   * - Insertion at SS
     - rx at most 187.9 ps (capture flops 149.1 ps), core_clk 308.1 ps with
       46.3 ps skew, tx_fclk 405.3 ps at the pins
     - rx 211.1 ps (164.9 ps), core_clk 296.0 ps with 54.3 ps skew,
       tx_fclk 383.8 ps
     - ``make checks``
   * - tx branch and tx_fclk at the pin, SS, flow
     - 287.8 ps (limit 290); 412.0 ps (limit 420)
     - 265.2 ps (limit 275); 390.2 ps
     - flow's targets
   * - Port registers near the mean clock arrival, SS
     - tx flops 29.5 ps (of 44.4), rx capture at most 47.3 ps (of 88.9)
     - 36.4 ps and 47.1 ps
     - sign-off
   * - Power on the workload, TT
     - 52.8 mW (clock network 4.8, registers 3.4, logic 2.2, SRAMs 42.4)
     - 52.1 mW
     - sign-off
   * - Static IR drop
     - 1.61%
     - 1.58%
     - sign-off
   * - SLVT share
     - 3.7% of 73,380 cells
     - 2.3%
     - ``make checks``
   * - Coverage, mutants
     - 100% lines, 99.4% branches; 29 of 30, 20 of 20
     - 100%, 100%; 29 of 30, 20 of 20
     - sign-off
   * - Workload
     - 1,024 stabilizers, round in 128 and out in 67 cycles, 0 lost,
       latency 12 (13 over all runs)
     - 768, 96 and 51, 0, 12 (13)
     - testbench
   * - Scan
     - 16 chains of 776 or 777 flops, 937 shift cycles, SCAN PASS
     - 16 of 656 or 657
     - ``make check_scan_shift``
   * - Hold buffers
     - 1,747
     - 1,418
     - ``make hold_census``

The scan shift simulation and the four-state run (KNOWN PASS on the RTL and
on the final netlist, tx0_frame high 67 cycles after reset) passed, as did
the floorplan check (21 items) and the scan-select check (every capture flop
and clock gate on scan_en through buffers). The synthesized netlist is proved
equal to the RTL by the equivalence check, and the placed netlist equal to the
synthesized one by the Yosys and ABC stand-in; the equivalence check itself
ends INCONCLUSIVE on the placed netlist, as at 768. The missed branch of
coverage is the else of ``rx_fifo.sv`` line 98. The surviving mutant is the
history address latch that ``make check_mutant_proofs`` proves harmless at
768; that proof was not run on the derivative's copy.

The bench took 42 s together on this run, over the 40 s that sign-off asks
for (DR11). At 1,024 each run programs 64 map words a lane over the register
port, and map writes take about 20 s of the total. Shortening the runs by
their round counts saved under 3 s. Writing the workload's maps at a 4 ns
reg_clk saved 5 s, but sign-off's power check takes the workload's activity
at the 20 ns reg_clk, so it was taken back (run ``d1024-make``). The bench
also scales its reset offsets with the round length, and a midreset phase
resets the core during the packer's read of a middle row of the array, which
catches a read-hit mutant that survived at 1,024 with the offsets of 768.

What was not run: the sign-off's record check on the derivative's new rows,
``signoff run --release``, the hand-off views of this layout (``make
derivative_views`` ran on the layout before the last two fixes, where the
abstract was nowhere more than 2 ps optimistic), and the damaged-input checks
on the derivative, which ran on release 1.1's layout.
