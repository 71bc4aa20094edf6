Whole sign-off of the final layout at 768 stabilizers
=====================================================

The whole sign-off ran on the final DEF and GDS of the routed layout, in the
functional and shift modes at SS, TT and FF, with --record. It ended SIGNOFF
OPEN: every check passed except one item of ``constrained``, which stands in
the pending list. Earlier whole runs on older layouts failed rtl, structure,
crossings, equiv, power, ir, gate simulation of the final netlist and
parasitics, because the clock tree step had named 235 nets like the buffers
that drove them, which the netlist and SPEF readers took as one object. The
nets were renamed and those checks pass.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  placement    4 of 4 items passed, 34 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  lvs          7 of 7 items passed, 184 s
    PASS  grid         7 of 7 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  crossings    16 of 16 items passed, 237 s
    PASS  parasitics   3 of 3 items passed, 328 s
    PASS  electrical   13 of 13 items passed, 329 s
    PASS  slack        42 of 42 items passed, 330 s
    PASS  corners      11 of 11 items passed, 330 s
    PASS  coverage     3 of 3 items passed, 568 s
    PASS  bench        23 of 23 items passed, 633 s
    PASS  macros       11 of 11 items passed, 644 s
    PASS  power        12 of 12 items passed, 687 s
    PASS  rtl          6 of 6 items passed, 704 s
    OPEN  constrained  18 of 19 items passed, 724 s
    PASS  clocks       37 of 37 items passed, 724 s
    PASS  exceptions   3 of 3 items passed, 724 s
    PASS  sdc          29 of 29 items passed, 724 s
    PASS  routing      6 of 6 items passed, 834 s
    PASS  gatesim      22 of 22 items passed, 855 s
    PASS  drc          3 of 3 items passed, 878 s
    PASS  ir           2 of 2 items passed, 888 s
    PASS  mutants      2 of 2 items passed, 999 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN corona_sag (not signed off): 27 passed; open: constrained

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / FF
     - +40.8 / +59.7 ps
   * - hold slack, func, SS / FF
     - +47.1 / +13.1 ps
   * - setup slack, shift, SS
     - +414.4 ps
   * - hold slack, shift, FF
     - +8.8 ps
   * - clock-pin slew at TT
     - 25.4 ps
   * - port skew
     - 88.1 ps (lane limit 88.9)
   * - power on the workload at TT
     - 64.3 mW, 42.4 mW of it the SRAMs at their given power
   * - static drop
     - 1.59%
   * - DRC, router violations
     - 0, 0
   * - cells, utilization
     - 64,546 placed, 52.9%
   * - die
     - 201.366 by 125.820 um, 25,335.9 um2
   * - core
     - 199.206 by 123.660 um, 24,633.8 um2
   * - bench figures
     - 96 cycles in, 51 out, 0 lost, latency 12 in the workload and 13 at
       most over all runs

The open item is the hold check of the 128 rx data and frame pins in shift
mode. The shift constraints drop it, because with scan_en at 1 every capture
flop takes its scan input, and the flow's scan-select check shows on the final
layout that each capture flop's scan enable is scan_en through buffers alone.
Sign-off wants a clocked port to keep its hold check, so the item stays open
until the shift mode bounds these pins another way or the capture paths get
shift hold delay that the functional window can afford.

Paths that touch the SRAMs are estimates, because the SRAM timing views are
typical only. The SRAMs have no layout in the platform, so DRC and LVS treat
them as black boxes.
