Release 1.0
===========

Run ``release-1.0`` is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit e688888 with an empty build folder. It synthesized the RTL,
built the layout to GDS, ran the whole sign-off, and then the flow's timing
targets, the hand-off views and the project's own checks. The sign-off ended

.. code-block:: text

   SIGNOFF PASS corona_sag: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv``. Every other target of the run
passed. The clean run before it did not pass, and led to the last change of
the flow.

Runs that failed first
----------------------

The first clean run (on commit 11ecda7) failed two checks of the sign-off:

.. code-block:: text

   fail synchroniser/g_lane[*].u_rx_fifo.write_gray: ... stage 1 of 2
       (g_lane[7].u_rx_fifo.u_write_gray_sync.chain[2]) must feed one flip-flop
       of its own clock and nothing else, and feeds ...chain[6], scan_lockup_12_0
   fail other/g_lane[*].u_rx_fifo.u_write_pointer_hold.chain: ... matches no
       crossing that an earlier entry has not taken
   fail die_area_um2: 25411 (at most 25336)

The chains stitched by clock branch had put a lockup latch after the first
stage of a write pointer synchronizer, and no chain ended on a lane flop any
more, so the crossing entry for that scan output matched nothing. The flop in
front of a lockup latch is now the nearest one of its segment that takes part
in no crossing, and the entry is gone. The floorplan had sized the core from
46% utilization of the netlist, so the window's added logic grew the die. The
core now keeps the 458 rows and 3,689 sites of RTL freeze.

Results
-------

Sign-off figures, at SS unless noted, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - release-1.0
   * - Func setup
     - 0
     - +48.0 (u_round_window, count to far-tag distance)
   * - Func hold, SS / FF
     - 0
     - +39.7 / +16.7
   * - Shift hold, SS / FF
     - 0
     - +20.3 / +7.8 (tx0_frame pin)
   * - tx output setup / hold
     - 0 (10%: 33)
     - +84.5 / +45.9
   * - rx capture flops from the lane mean, worst lane
     - 88.9
     - 55.4 (lane 5)
   * - tx flops from the core_clk mean
     - 44.4
     - 34.6
   * - Static drop VDD / VSS
     - 3%
     - 1.59% / 1.48%
   * - Power on the workload, TT
     -
     - 64.0 mW
   * - Die
     - 25,336 um2
     - 201.366 x 125.820 um, 25,335.9 um2
   * - Cells, synthesized / placed
     -
     - 53,821 / 61,287
   * - Coverage, lines and branches
     - 90%
     - 100% / 100%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20

The project's own checks on the same layout, at SS: inbound spread at most
11.0 ps (limit 60) with pin window slack of at least 202.9 ps setup and
61.1 ps hold; tx data and frame valid at least 415.4 ps before and 376.0 ps
after each tx_fclk edge (limit 330); tx_fclk 346.0 ps at the pins (limit 420);
core_clk 260.1 ps with 52.6 ps skew (limits 350 and 80); rx_fclk at most
196.4 ps (limit 350); SLVT share 1.8%; 16 chains shifted 817 cycles in the
scan shift simulation; no control output unknown after reset in the RTL and
the final netlist.

Not run in the release: the checks on damaged inputs (``make
check_bad_inputs``), which ran on earlier layouts of this session, and the
mutant proof, which ran on the same RTL. The DRC deck judged 55 of the die's
273 windows, and 52,470 markers in 15 rules that stock blocks also break were
not judged. The SRAMs are black boxes in DRC and LVS and have typical timing
only, so paths through them, their power and the drop are estimates.
