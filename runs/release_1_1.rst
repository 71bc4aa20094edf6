Release 1.1
===========

Run ``release-1.1`` is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit b5bd2cb with an empty build folder. It synthesized the
gated RTL, built the layout to GDS, ran the whole sign-off, and then the
flow's timing targets, the hand-off views and the project's own checks. The
sign-off ended

.. code-block:: text

   SIGNOFF PASS corona_sag: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv``. Every other target of the run
passed. ``signoff run signoff/corona_sag.toml --release`` on the same build,
with that file, then ended

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS corona_sag: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults

The clean run before it (``release-1.1-census``, commit 8d7f7fd, with the
same build inputs) ended SIGNOFF PASS with the same figures, but its hold
census failed:

.. code-block:: text

   FAIL  unclassified hold15237: no hold path to its loads in either mode
   ... (the make log kept the last 19 such lines, each a buffer on a scan
   hop into a gated register)

The census reads the shift constraints, which hold scan_en at 1, and the
timer then passes no edge through a gate, so the gated registers' scan hops
had no hold path. The census now holds scan_en at the scan flops as the flow
does. The runs that led here (``gating-trial-49``, ``gated-1`` to
``gated-3``) are in ``runs/clock_gating.rst``. The last of them failed the sign-off's clock
slew on 798 test enable pins of gate copies, which the flow had hung on the
scan_en tree's leaf nets after it was built; the copies are now made before
the tree.

Report excerpts
---------------

From the sign-off log of the run (``build/checks/signoff.log``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 229 s
   PASS  slack        42 of 42 items passed, 443 s
   PASS  rtl          6 of 6 items passed, 1071 s
   PASS  clocks       37 of 37 items passed, 1342 s
   PASS  power        12 of 12 items passed, 1390 s
   PASS  gatesim      24 of 24 items passed, 1560 s
   PASS  mutants      2 of 2 items passed, 1624 s
   PASS  goals        6 of 6 items passed, 0 s

From its report, the power and the thinnest slacks:

.. code-block:: text

   total         52.04 mW on the run test=workload, mode func, corner TT
   power_mw      52.041 (at most 57.6)
   setup/func/SS 0.057752 ns, u_round_window.ahead[14] to u_round_window.round_count[17]
   hold/func/SS  0.024683 ns, rx2_data[1] to g_lane[2].u_rx_capture.fall_data[1]
   hold/shift/FF 0.006875 ns, g_lane[2].u_rx_fifo.rec_data[4] to
                 g_lane[2].u_map_lookup.tone_map[0][3][9]/SI
   output_hold/shift/FF 0.008776 ns, u_tx_lane_1.data[15] to tx1_data[15]

From ``make hold_census``:

.. code-block:: text

   shift  scan chain hop within a branch                         922
   func   other: func, sram input                                234
   PASS  1418 hold buffers classified

Before and after
----------------

Both columns are sign-off figures of the workload activity at TT for power,
and of the slow (SS) or fast (FF) corner for timing, in mW, ps and um2.
The shift setup figure of release-1.1 is sign-off's figure
``setup_slack_shift_SS_ns`` of the clean run of release 1.2 (run
``release-1.2``), which rebuilt release 1.1 with a byte-identical DEF. It is
the worse of the register setup and the recovery of the asynchronous resets,
here the recovery. The flow's own report of that layout
(``timing_shift_slow.txt``) gives +477.9 ps. An earlier version of this
table gave +557.1 ps, which is sign-off's item ``setup/shift/SS`` alone, the
register setup without the recovery check.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1
   * - Power on the workload
     - 64.04
     - 52.04
   * - clock network
     - 6.19
     - 4.29
   * - registers
     - 13.37
     - 3.43
   * - combinational logic
     - 2.13
     - 1.97
   * - SRAMs
     - 42.35
     - 42.35
   * - leakage (within the above)
     - 1.32
     - 1.33
   * - Gated registers (RTL) and gates (RTL, layout)
     - 0, 0
     - 8,778; 286, 908
   * - Cells after synthesis, placed cells
     - 53,821; 61,287
     - 51,229; 59,756
   * - Cell area
     - 9,353.6
     - 9,531.6
   * - Hold buffers
     - 892
     - 1,418
   * - core_clk latency and skew at SS (own check)
     - 260.1, 52.6
     - 295.4, 53.8
   * - tx_fclk at its pin, SS
     - 346.0
     - 383.8
   * - Setup WNS, func SS and shift SS
     - +48.0, +561.0
     - +57.8, +480.4
   * - Hold WNS, func SS and FF
     - +39.7, +16.7
     - +24.7, +12.9
   * - Hold WNS, shift SS and FF
     - +20.3, +7.8
     - +15.6, +6.9
   * - Output hold, shift FF (tx pins)
     - +7.8
     - +8.8
   * - tx window setup and hold, SS
     - +85.4, +46.0
     - +95.7, +39.2
   * - Capture flops from the lane mean, worst lane
     - 55.4
     - 47.1
   * - tx flops from the core_clk mean
     - 34.6
     - 36.2
   * - Static IR drop, VDD
     - 1.59%
     - 1.58%

The registers' power fell by three quarters, since most of them now take an
edge only in the few cycles of a round in which they load. The clock network
fell less, because the gates and their copies, 908 cells that switch on every
edge, replace part of the leaf buffers. The SRAMs' figure did not move: their
views charge the clock pin at every edge whatever the chip enable holds, and
10.8 mW of it is the specification's fixed share.

Hold buffers rose from 892 to 1,418. The census puts 922 of them on scan hops
within a clock branch, where two neighbours of a chain now sit behind
different gates or one behind a gate and one not, and 234 on SRAM inputs.

The gates cost clock latency. A gate is slower than the leaf buffer that it
replaces, and the register tree waits for the latest gate, so core_clk moved
from 260 to 295 ps, and the tx branch and tx_fclk followed it. The capture
flops of each lane follow the gated FIFO words with one to three delay cells,
which took pin hold at SS from +61.1 to +26.0 ps on lanes 2 and 3. Hold on
the scan hop into a received-tone map at FF (+6.9 ps) is now the thinnest
figure, met with the 8 ps uncertainty.

Checks of the gating
--------------------

- The testbench passed all twelve runs unchanged in sign-off's bench check,
  with the workload at 96 and 51 cycles a round, latency 12 and nothing lost.
- Sign-off's equiv and rtl checks compared the final netlist, with its 908
  gates, with the gated RTL (gates proved as enables) and passed.
- The scan-select check found scan_en, through buffers alone, on the test
  enable of every gate and the scan enable of every capture flop, and fails
  on its damaged input. The scan shift run flushed every chain.
- Sign-off's crossing check passed with the FIFO words gated by registers of
  their own rx clock.
- The equivalence check of a partly gated trial netlist (49 gates) against
  the RTL of release 1.0 ended without an answer, since it found no relation
  between the registers without a named reset. No proof against the ungated
  RTL is claimed; the unchanged testbench stands for it.

- Sign-off's gatesim check ran the testbench on the final netlist, gates
  included, from three random start states and from all ones, and passed.
- The power goal passed at 52.041 mW (at most 57.6).
