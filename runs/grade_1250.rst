Speed grade at 1.25 GHz: closure
================================

``corona_sag_1024_1250`` is the derivative at 1,024 stabilizers with core_clk
at 800 ps (block plan, Speed grade at 1.25 GHz), in the derivative's frozen
die of 214.272 by 133.920 um with its pins, pin order, layers and power
mesh. Its sources are the derivative's patched copy with the top module
renamed, in the RTL and in the bench's instance line alone; its RTL is the
derivative's, unchanged. The constraints are the project's one set, which
take the period from ``CORE_PERIOD_PS``; the grade's make and sign-off
configuration set it to 800. The runs below were made on this machine in
the grade's own build folder, each from the stage that its change touched.

Synthesis at 800 ps (run ``g1250-synth``)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - derivative (888.9 ps)
     - grade (800 ps)
   * - Cells, registers
     - 63,155, 12,488
     - 61,860, 12,488
   * - Standard-cell area by the LEF
     - 9,336.7 um2
     - 9,285.0 um2
   * - Starting utilization of the 27,947.9 um2 core
     - 45.97%
     - 45.79%
   * - SLVT share
     - 4.2%
     - 7.0%

Synthesis at the new period stayed inside the area budget of the design
review's DR19 (the derivative's 9,336.7 um2 plus about 287 um2): the grade
comes out 51.7 um2 smaller, with more SLVT cells in place of larger ones, so
no steering beyond the period was needed. The worst paths before layout,
by synthesis's own timing without wires and repair: -143.7 ps into the
received-tone maps of lane 1's map lookup, through a net of 132 loads that
placement's repair buffers; by synthesis's estimate of the layout, the tx
data pins at -28.8 ps against the 170 ps that the constraints assume for
tx_fclk until the tree stands, and of the core paths the array's row event
from the packer's read row at -4.1 ps. No path called for a change of the
RTL.

Layout runs
-----------

``g1250-layout1``: the grade on the derivative's settings with the capture
clock target of 160 ps. Placement WNS +38.1 ps (derivative +49.1), hold
-40.5 ps on the tx pins (derivative +3.5 ps), against the placement's
estimate of tx_fclk. The tree builder delayed the tx lanes' branch by 83 ps
to mend that estimated hold miss: the tx flops arrived at 321.6 ps, 31 ps
after the register tree's mean of 290.7 ps, which would have put tx_fclk at
its pin near 445 ps against 420 (design review G1). Global routing then
overflowed two M2 and M4 edges at the array's east side, (125.4,
66.1..68.4) um, by one track of 25 (design review G2).

``g1250-layout2``: the tree builder no longer weighs the tx pins' hold, a
BUFx2 ahead of each tx pin's port buffer, and M2 and M4 keeping back 0.03
and then 0.05 less than the derivative. The tx branch took two added stages,
and the tx flops sat 14.9 ps before the tree's mean (269.8 ps). Global
routing still overflowed one edge by a track, on M4 or M2, whichever kept
back less, at the array's east side (114% of what detailed routing can fill,
2.1% of the die over 100%). Placement's wire length was 664,000 um against
the derivative's 582,000.

``g1250-place``: two placements side by side, in build folders of their own.
At a density of 0.58 (0.62 before) the router's hot spot fell to 107% with
0.4% of the die over 100%, but the run stopped at the scan-select check,
since its repairs had put inverters into scan_en's tree. At 0.60 with
routability weighed it fell to 114% over 1.3% of the die, both global routes
ended with no edge over its adjusted capacity, and the flow ran to GDS with
every flow target met: setup +1.2 ps (SS), hold +1.8 ps (SS) and +13.9 ps
(FF), tx_fclk 404.0 and 397.8 ps, capture flops at most 147.0 ps. The
worst setup path was tx0_data[5] at +1.2 ps, 11 ps under its lane's others:
a hold buffer on the beat flop's output, which also feeds the next scan flop,
had taken the pin's window (design review G3). The own check read the tx
lanes at 340.2/342.6 ps (tx0) and 360.3/346.4 ps (tx1) before and after
the edge at SS.

``g1250-layout``: the settings of 0.60 with routability, the beat flop's scan
load behind a buffer of its own, and the whole tx path held through the
repairs and the ECO. Setup +18.2 ps at SS by the flow (tx1_frame), hold
+1.4 ps (SS) and +14.0 ps (FF), shift hold +7.7 ps at FF; the own check
read 359.5/342.2 ps (tx0) and 359.1/346.5 ps (tx1) at SS and 358.8/376.7
and 358.7/378.7 ps at FF, with tx_fclk at 400.7 and 397.2 ps: a BUFx2
moves the data about 13 ps later here, short of the 22 ps asked.

``g1250-delay``: the delay cell HB1xp67 in place of the BUFx2, from the
same placement. At SS the own check reads 353.6/348.9 ps (tx0) and
351.1/354.0 ps (tx1) before and after the edge, at FF 355.9/379.4 and
354.7/381.8 ps; tx_fclk 401.7 and 397.0 ps at its pins; the flow's setup
+10.3 ps at SS (a tx pin), hold +7.8 ps (SS) and +13.9 ps (FF), shift hold
+8.4 ps (FF); 74,045 cells, SLVT 10.3%. This is the grade's release
setting. A sign-off run on this layout passed lvs, equiv and crossings
before the machine ran out of memory, with other runs beside it, and ended
its rtl check and then the run; an earlier sign-off run on ``g1250-layout``
had passed slack (42 items), electrical, corners, equiv, rtl, lvs and
crossings before it was stopped. The full sign-off of the grade is that of
the release run.

The bench at 800 ps (run ``g1250-bench``)
-----------------------------------------

Sign-off's bench check on the grade passed 22 of the 24 items; the runs
``errors`` and ``tagwrap`` fail, each for a limit of the locked bench
(design review G4, the bench's pending list). Both were traced in a scratch
copy of the bench with added prints, outside the repository:

- ``errors`` ends at its 200 us watchdog. The bench waits without bound for
  a reg_clk falling edge 0.1 to 0.6 core cycles after a core_clk rise, and
  its comment takes reg_clk for 4.5 core cycles. Outside the workload it
  runs reg_clk at 4 ns, exactly 5 cycles of 800 ps, so the edge never moves
  (with seed 1 at 0.82 cycles; 40,000 tries before the watchdog). Periods of
  0.79, 0.795, 0.805, 0.81 and 0.8889 ns pass; 1.0 ns, 4 cycles, hangs too.
- ``tagwrap`` reports rounds 2377 and 2378 closed before any rule allows. At
  800 ps the lane phases, drawn from the seed and scaled to the period, bring
  lane 2's records of a far run to the pins 0.1 ns before lane 5's records
  of the next round. The model then holds a pending jump to round 2378; the
  design steps by one round and closes 2377 on its skew timeout, in the same
  cycles at either period. On that step the model drops the pending round
  with its records and judges 2377 against TIMEOUT alone. At 888.9 ps seeds
  4, 11 and 12 give the same two errors, on the derivative as well; sign-off
  runs seed 1.

The ``minreset`` and ``midreset`` runs pass at 800 ps with the
specification's 100, 20 and 60 ns (design review DR20). The bench is locked
for this level and was not edited.
