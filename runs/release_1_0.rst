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
passed. ``signoff run signoff/corona_sag.toml --release`` on the same build,
with that file, then ended

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS corona_sag: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults

The clean run before it did not pass, and led to the last change of the
flow.

Runs that failed first
----------------------

The first clean run (on commit 11ecda7) failed two checks and a goal of the
sign-off:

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


Link report
-----------

An excerpt of ``make link_report`` from the same run (commit e688888), all
rows at SS and the worst FF rows:

.. code-block:: text

   Link report: corona_sag.final.def, parasitics corona_sag.spef, clocks propagated, at SS and FF
   corner  lane  spread_late_ps  spread_early_ps  setup_ps  hold_ps  rx_fclk_ps  result
   SS      rx0              8.9              7.5     204.9     65.1       168.6  pass
   SS      rx1              8.9              7.6     203.3     65.7       176.3  pass
   SS      rx2              9.0              7.7     203.5     65.3       174.7  pass
   SS      rx3              9.7              8.1     205.3     65.8       167.2  pass
   SS      rx4              9.6              8.0     204.6     63.4       177.0  pass
   SS      rx5              9.1              7.6     204.3     65.2       196.4  pass
   SS      rx6             10.4              8.7     202.9     64.1       179.8  pass
   SS      rx7             11.0              8.8     207.1     61.1       172.8  pass
   FF      rx5              3.5              1.5     192.0    126.6       113.6  pass
   FF      rx7              4.3              2.4     192.6    125.4        93.3  pass
   corner  lane  before_edge_ps  after_edge_ps  tx_fclk_ps  result
   SS      tx0            415.4          376.0       346.0  pass
   SS      tx1            415.6          377.2       344.9  pass
   FF      tx0            409.6          415.5       188.2  pass
   FF      tx1            409.6          416.0       187.8  pass
   corner  clock     insertion_ps  skew_ps  result
   SS      core_clk         260.1     52.6  pass
   FF      core_clk         158.7     33.2  pass
   PASS  every lane and core_clk within budget at SS and FF

Hold buffers
------------

``make hold_census`` in the same run classified 892 hold buffers: 180 on
functional D pins and 272 on SRAM inputs in the functional mode, and in shift
mode 194 on D pins from the core tree into lane or reg_clk trees, 93 on
register port inputs, 128 on chain hops within the core tree, 22 on scan_in
hops and 3 on chain hops across branches.

Not run in the release: the checks on damaged inputs (``make
check_bad_inputs``), which ran on earlier layouts of this session, and the
mutant proof, which ran on the same RTL. The DRC deck judged 55 of the die's
273 windows, and 52,470 markers in 15 rules that stock blocks also break were
not judged. The SRAMs are black boxes in DRC and LVS and have typical timing
only, so paths through them, their power and the drop are estimates.
