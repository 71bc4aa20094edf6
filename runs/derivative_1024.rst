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

.. code-block:: text

   FLOW-040 63155 cells, 12488 of them registers, area 12690.6; the clock of 889 ps is
            missed by 23 ps, by an estimate of the layout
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
