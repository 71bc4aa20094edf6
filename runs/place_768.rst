Placement at 768 stabilizers
============================

The first placements ran on the synthesized netlist at N = 768 with the
layout flow's own checks in force: no unconstrained endpoint, no constraint
that matches nothing, legal macros and every supply pin connected.

Unconstrained endpoints
-----------------------

The first run stopped on ten endpoints that the timer lists as unconstrained:
the tx0_fclk and tx1_fclk ports and the first flop of each lane's plain
rx_rst_n synchronizer. The ports are the sources of the generated forwarded
clocks, and the synchronizer flops are bounded by the set_max_delay on the
asynchronous inputs, which the timer counts only when the constraint names the
pin. Sign-off's early run counted both as constrained. The placement check now
takes a listed endpoint as constrained only when it is a clock source or a
path with a required time reaches it, and it still stops the flow on any
other, which a target with the bound removed shows.

Scan chain hops
---------------

Once the chains were stitched, the timer applied the SI setup and hold checks
of the scan flops in functional mode whatever scan_en held. One hop from the
register port (reg_clk) into lane 2's FIFO (rx2_fclk) missed by 151 ps. The
functional mode now also reads a scan-hop constraint file after stitching. It
bounds every SI path by one core_clk period and drops its hold check. With
scan_en at 0 by case analysis every scan flop takes D, so no SI value reaches a
register or an output in that mode.

::

    Startpoint: u_reg_port ... (reg_clk)
    Endpoint: g_lane[2].u_rx_fifo ... /SI (rx2_fclk)
    slack (VIOLATED) -151

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Shift hold WNS (ps)
     - Cell area (um2)
   * - before repair_timing
     - -2.4
     - -2.4
     - +2.5
     - not read
     - not read
   * - with repair_timing after repair_design
     - +26.6
     - 0
     - +7.9
     - -5.6
     - 12,638 with SRAMs
   * - after the array's row read change
     - +108.1
     - 0
     - +10.2
     - -7.2
     - 12,638 with SRAMs

All figures are at SS with ideal clocks and placement parasitics. The slack
moves by tens of picoseconds between small script or RTL changes, because
repair resizes about 24,000 cells, but a given input always gives the same
layout. The worst functional paths in the last run are the lookup result into
the array's scatter (+108 ps, 14 levels), the round window's newest-tag
register (+121 ps) and the far-tag report into it (+122 ps).

The die is 201.5 by 126.1 um (aspect 1.598) at 45.95% starting
utilization, 51% after placement and repair. The stabilizer array's zone has
a mean density of 55.7% in 10.8 um bins, within the plan's 65%, with one bin
at 66.0%. A placement density of 0.60 brought that bin to 65.2% but cut the
slack to +42.7 ps, so the density setting stayed at 0.62. The scan swap made
10,473 scan flops in 16 chains of 654 and 655, with 15 lockup latches.

Open
----

Shift-mode hold misses by up to 7.2 ps on the scan inputs and on the rx data
pins into the capture flops, before the clock tree. The clock tree stage has
to repair them without moving the inbound window. No clock tree, routing or
extraction was run here, and the static drop figure (0.96% on VDD) is the
flow's own estimate at flat activity.
