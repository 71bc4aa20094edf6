Corona-SAG integration notes
============================

``corona_sag`` is a flat ASAP7 hard block with one supply pair, ten SRAMs and
no power domains. The chip carries four copies, one for each quadrant of the
stabilizer array, and each copy faces the link PHY column of its quadrant with
its south edge. The readout chip's eight inbound lanes, the two lanes
to the decoder and the decoder's xoff all land on that edge. The register
port, clocks, resets and test pins are on the north edge.

The block is signed off. Release 2.0 (run ``release-2.0``) rebuilt release
1.1 from a clean checkout to GDS, made the functional ECO of release 1.2 on its
routed database, and built the derivative at 1,024 stabilizers, and the three
sign-offs ended SIGNOFF PASS. Release 1.2's layouts are byte-identical to
those of run ``release-1.2``. Release 1.1 (run ``release-1.1``, commit
b5bd2cb) is the layout that the ECO starts from. Release 2.1 (run
``release-2.1``) rebuilt the same three layouts byte for byte and adds the
derivative's speed grade at 1.25 GHz, which is not signed off (section
Speed grade at 1.25 GHz).

The function and the rules at the pins are given in the Corona-SAG block plan
and the Corona-SAG interface specification. Each figure below names the run
or report that gave it. Run names are those of the run table in Runs, and the
link report is the output of ``make link_report`` on the layout of run
``release-1.1``.

Release 1.2
-----------

Release 1.2 adds STATUS[15:8] PARITY_LANE to the register map (Corona-SAG
interface specification, Registers). Release 1.1 reads 0 there. Nothing else
changes at the ports, and the ECO keeps the outline, the pins and their order,
the placement of every cell of release 1.1 but the 48 gates that it removes,
the clock tree but its eight new sinks, and the supply mesh and pins on M8
and M9, which sign-off's frozen check confirms against release 1.1's routed
DEF. The views of release 1.2 are written from the ECO layout into
``build/eco/layout/views/`` by ``make eco_views`` (and by ``make signoff``).
They compare with those of run ``release-1.1`` as follows.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.1
   * - Abstract LEF
     - the same file: outline, pins, pin layers and obstructions unchanged
   * - GDS, netlist, netlist with supply pins, SPEF
     - changed: 96 cells added and 48 removed (59,804 cells against
       59,756), 316 nets routed again
   * - Liberty abstracts at SS, TT and FF
     - the same pins, arcs and tables. About a tenth of the values moved,
       by 0.1 ps at the median and at most 1.6 ps at SS and 2.1 ps at FF. At
       TT the clock-to-output arc of scan_out[11] moved by 23.5 ps and every
       other value by at most 1.2 ps
   * - SDC of both modes
     - the same constraints but for the register that a budget counts from:
       the scan ports' in the functional mode at each corner, and every data
       port's in the shift mode at TT and FF, since the register nearest the
       mean clock arrival is another one once the eight new sinks are in

In release 2.0 the project's extraction gives each cut the platform's
resistance, as sign-off's does (design review D6). The views of release 1.2
are written from the same layout as in run ``release-1.2``, but the SPEF,
the Liberty abstracts and the link report follow the new extraction. The
link figures moved by up to 9 ps (section Link timing).

The figures in the rest of these notes are those of run ``release-1.1``
unless a table names another run. The link figures of the ECO layout are in
the section Link timing.

Derivative at 1,024 stabilizers
-------------------------------

``corona_sag_1024`` is the same block at 1,024 stabilizers (Corona-SAG block
plan, Derivative at N = 1,024). Release 2.0 holds both blocks:
``corona_sag`` serves a chip whose quadrants carry 768 stabilizers each, and
``corona_sag_1024`` a chip that carries the full array of 4,096 in four
quadrants. A chip carries four copies of one of them. The derivative is
signed off in run ``release-2.0`` (``make signoff`` from a clean checkout of
commit d2cae63): SIGNOFF PASS with 28 checks, and 29 under ``signoff run
--release`` with its record compared.

Its function is that of release 1.2, STATUS.PARITY_LANE included. Its ports,
pin order, pin sides, layers and sizes, clocks, modes, resets, register map
and access rules are those of ``corona_sag``. What differs at the ports and
registers follows from N and is given in the Corona-SAG interface
specification, section Sizes: the ID register resets to 0xC05A0400 instead
of 0xC05A0300, a round arrives in 128 core cycles at full rate and leaves in
at most 67 (3 header and 64 payload flits), a feedline has 16 tones and every
map word and every HISTORY address from 0x800 to 0xFFF is used, no tone is
dropped as a stray, and the lane phase and xoff bounds grow with N/16 (S + X
at most 57, and 54 after lost records, against 41 and 38).

Derivative views
~~~~~~~~~~~~~~~~

Its views carry the cell name ``corona_sag_1024`` everywhere: the module of
its netlists, the MACRO of its LEF, the cell and the libraries
(``corona_sag_1024_SS``, ``_TT``, ``_FF``) of its Liberty abstracts, the top
cell of its GDS, and the file names, so that a design can hold both blocks.
``make derivative_views`` (and ``make signoff``) writes them into
``build/corona_sag_1024/layout/views/`` from the derivative's final layout,
by the same scripts and with the same checks as those of release 1.2 (see
Views).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``corona_sag_1024.gds``, ``corona_sag_1024.lef``
     - layout and abstract
   * - ``corona_sag_1024.v``, ``corona_sag_1024.supply.v``
     - final netlist without and with supply pins
   * - ``corona_sag_1024.SS.spef``, ``.FF.spef``, ``.TT.spef``
     - parasitics of the final layout, one extraction for every corner
   * - ``corona_sag_1024.func.SS.sdc`` and the other five
     - constraints of both modes at SS, FF and TT
   * - ``corona_sag_1024.SS.lib``, ``.FF.lib``, ``.TT.lib``
     - Liberty abstracts of the functional mode, each written in a session of
       its own
   * - ``corona_sag_1024.link_report.txt``
     - inbound skew and pin window and outbound pin timing of each lane at SS
       and FF
   * - ``lef_check.txt``, ``comparison.txt``
     - the abstract LEF against the final DEF, and each abstract against flat
       timing

In run ``release-2.0`` the abstract LEF matched the final DEF (301 pins, the
outline, and every layer closed but for the pin notches), the written
constraints of both modes gave every port the same slack as the project's at
each corner, and each Liberty abstract was nowhere more than 2 ps optimistic
against flat timing at SS, FF and TT. As for release 1.2, the abstracts read
the tx pins pessimistic, by 30.6 ps at SS, 18.2 ps at FF and 22.9 ps at TT,
because they get no common-path credit; flat timing is the reference there.
``make derivative_bad_inputs`` shows each of these checks failing on a
damaged view of the derivative.

Derivative outline and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 214.272 by 133.920 um (28,695.3 um2) and the core 212.112 by
131.760 um, 488 rows of 3,928 sites inside a 1.08 um margin. The south edge
is 1.6 times the depth, as for ``corona_sag``. Every signal pin is on M5,
0.024 um wide and 0.192 um deep, at the die edge, and the pins keep their
order, sides and groups. The longer edges spread them further apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - corona_sag
     - corona_sag_1024
   * - Die
     - 201.366 x 125.820 um
     - 214.272 x 133.920 um
   * - Core
     - 199.206 x 123.660 um
     - 212.112 x 131.760 um
   * - South slot a pin group (11 slots)
     - 18.306 um
     - 19.479 um
   * - Pitch of a lane's pins
     - 0.912 um
     - 1.008 um
   * - North pins
     - 118 at 1.344 um from x = 22.059 um
     - 118 at 1.440 um from x = 22.896 um
   * - VDD stripes on M9, 1.6 um wide, 10.8 um apart
     - 18, x = 9.08 to 192.68 um
     - 19, x = 9.08 to 203.48 um
   * - VSS stripes on M9
     - 18, x = 6.48 to 190.08 um
     - 20, x = 6.48 to 211.68 um
   * - Stripe length
     - y = 1.071 to 124.749 um
     - y = 1.071 to 132.849 um

The exact pin positions are in the abstract LEF.

Derivative power and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - corona_sag_1024, run ``release-2.0``
   * - Power on the testbench workload, TT
     - 52.8 mW (clock network 4.8, registers 3.4, logic 2.3, SRAMs 42.4)
   * - Static drop, VDD
     - 1.607% (11.3 mV), worst at the map SRAM of lane 0
   * - Static drop, VSS
     - 1.466% (10.3 mV), worst at the map SRAM of lane 0
   * - core_clk insertion and skew, SS / FF
     - 316.8 / 194.8 ps, skew 48.7 / 30.5 ps
   * - rx_fclk insertion, SS / FF
     - at most 192.1 / 107.2 ps, capture flops at most 150.3 / 77.5 ps
   * - tx_fclk at its pin, SS / FF
     - 411.8 / 227.7 ps
   * - rx data-minus-clock spread, SS / FF
     - at most 11.7 / 4.0 ps (rx2)
   * - rx pin window slack at SS, setup and hold
     - at least 206.3 ps (rx5) and 41.7 ps (rx7)
   * - tx data and frame valid before and after a tx_fclk edge, SS
     - 418.9 ps (tx0) and 375.2 ps (tx0)
   * - tx data and frame valid before and after a tx_fclk edge, FF
     - 408.9 ps (tx0) and 416.8 ps (tx1)

The SRAMs take the same power as in ``corona_sag``, so the total hardly
grows with N. The chip grid may therefore drop at most 1.39% on VDD and
1.53% on VSS at each copy of the derivative, rounded down. The clock
structure is that of ``corona_sag`` (see Clocks); the tx branch has three
more stages so that the tx beat flops stay within 5% of the period of the
larger tree's mean arrival (Corona-SAG block plan, Derivative at N = 1,024).
tx_fclk reaches its pin 8.2 ps inside the 420 ps limit. The link report
gives 411.8 ps and sign-off's timing 411.5 ps. The first pass's own check
read 405.3 ps, because the project's extraction then gave the cuts no
resistance, and the flow 412.0 ps.

The rest of these notes describe ``corona_sag``. They hold for the
derivative with its own figures above, and its run record gives the rest.

Speed grade at 1.25 GHz
-----------------------

``corona_sag_1024_1250`` is the derivative closed at a 1.25 GHz core_clk
(Corona-SAG block plan, Speed grade at 1.25 GHz). It serves a faster readout
chip that samples at 5.0 GS/s and divides that by 4 into core_clk, and it
takes the derivative's place on the chip: the same die, pins, pin order,
sides, layers and power mesh. Its function, register map, reset values and
cycle counts are the derivative's, and its ID register reads the
derivative's 0xC05A0400. Release 2.1 holds it beside release 1.2 and the
derivative (run ``release-2.1``, ``runs/release_2_1.rst``). It is not
signed off: two runs of the locked testbench fail at 800 ps for limits of
the bench (design review G4), and with them the coverage, mutant and
gate-level checks that repeat those runs. Every other check passed; see the
README for the open items.

What differs at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - corona_sag_1024
     - corona_sag_1024_1250
   * - core_clk period
     - 888.9 ps
     - 800.0 ps
   * - rxI_fclk and txJ_fclk period
     - 1,777.8 ps
     - 1,600.0 ps
   * - Inbound window before and after each rx_fclk edge at the pins
     - 200 ps (input delay 200 to 689 ps)
     - 180 ps (input delay 180 to 620 ps)
   * - Outbound window before and after each tx_fclk edge at the pins
     - 330 ps
     - 330 ps
   * - scan_in and scan_out in the functional mode, from core_clk
     - 444 ps
     - 400 ps
   * - Asynchronous inputs and crossings, bound
     - 888.9 ps
     - 800 ps
   * - Reset minimum lengths
     - 100, 20 and 60 ns
     - 100, 20 and 60 ns

The constraints of both modes are the project's one set with core_clk's
period as a variable; the grade's hand-off SDC writes it as 800. reg_clk
and the shift clock keep 20 and 10 ns.

Views
~~~~~

The grade's views carry the cell name ``corona_sag_1024_1250`` everywhere
(module, MACRO, Liberty cell and libraries, GDS top cell and file names), so
that a design can hold the derivative and the grade side by side.
``make grade_views`` (and ``make signoff``) writes them into
``build/corona_sag_1024_1250/layout/views/`` from the grade's final layout,
with the same files and checks as the derivative's (Derivative views):
``corona_sag_1024_1250.gds``, ``.lef``, ``.v``, ``.supply.v``, the SPEF,
SDC and Liberty files of each corner, and
``corona_sag_1024_1250.link_report.txt``. ``make grade_compare_lef`` holds
its abstract LEF against the derivative's: class, size, symmetry, origin and
each of the 301 pins with its direction, use and shapes, the 39 supply
stripes included, must be equal. In run ``release-2.1`` they were equal. The views' own checks passed as
for the derivative: the LEF against the final DEF (301 pins), the written
constraints against the project's slack at every port, and each Liberty
abstract nowhere more than 2 ps optimistic against flat timing. The
abstracts read the tx pins pessimistic by 28.7 ps at SS, 16.9 to 17.1 ps at
FF and 21.4 ps at TT, because they get no common-path credit. At the grade's
window, centred to within a few ps, that is more than the margin: at SS the
abstract gives the tx pins -4.8 to -9.9 ps of setup and hold where flat
timing gives +18.8 to +23.9 ps. A top must time the tx pins of the grade
flat, or take the link report's figures for them.

Power, drop and the chip grid's share
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - corona_sag_1024_1250, run ``release-2.1``
   * - Power on the testbench workload, TT
     - 59.5 mW (clock network 6.0, registers 3.9, logic 2.7, SRAMs 46.9)
   * - Static drop, VDD
     - 1.781% (12.5 mV), worst at the map SRAM of lane 0
   * - Static drop, VSS
     - 1.623% (11.4 mV), worst at the map SRAM of lane 0
   * - core_clk insertion and skew, SS / FF
     - 311.8 / 190.9 ps, skew 55.5 / 33.1 ps
   * - rx_fclk insertion, SS / FF
     - at most 190.8 / 106.3 ps, capture flops at most 147.0 / 75.7 ps
   * - tx_fclk at its pin, SS / FF
     - 401.7 / 223.4 ps
   * - rx data-minus-clock spread, SS / FF
     - at most 12.7 / 4.5 ps (rx1)
   * - rx pin window slack at SS, setup and hold
     - at least 185.5 ps (rx7) and 23.4 ps (rx6)
   * - tx data and frame valid before and after a tx_fclk edge, SS
     - 353.6 and 348.9 ps (tx0), 351.1 and 354.0 ps (tx1)
   * - tx data and frame valid before and after a tx_fclk edge, FF
     - 355.9 and 379.4 ps (tx0), 354.7 and 381.8 ps (tx1)

The drop analysis takes the SRAMs at the grade's clock, 3.333 mW for each
256x128 and 0.667 mW for each 64x28. Power rises with the clock from the derivative's 52.8 mW, and the block's own drop from 1.607% to 1.781% on VDD and from 1.466% to 1.623% on VSS. The chip grid may therefore
drop at most 1.21% on VDD and 1.37% on VSS at a grade's place,
rounded down, against 1.39% and 1.53% at the derivative's: a place that
holds the derivative takes the grade only where its grid meets these
figures (design review DR18).

Clocks
~~~~~~

The clock structure is the derivative's, with two differences that the
faster clock asked for. The tx data and frame paths each carry a delay cell
ahead of their port buffer, which moves the data about 30 ps later at SS
against tx_fclk, so that the tx_fclk edges fall near the middle of the
decoder's window at 800 ps (design review DR16). The tree builder does not
weigh the tx pins' hold, which it had mended by delaying the whole tx branch
(design review G1); tx_fclk reaches its pins about 10 ps earlier than in
the derivative. The capture flops of each lane are held to 160 ps at SS
(design review DR17).

Outline and pins
----------------

The die is 201.366 by 125.820 um and the core 199.206 by 123.660 um, inside
a 1.08 um margin (run ``release-1.1``). The floorplan places the cells and
SRAMs at 45.0% utilization of the core. Signal wires in the block use M2 to
M7, and the power mesh takes M8 and M9 across the whole outline.

All signal pins are on M5, 0.024 um wide and 0.192 um deep, at the die edge.
The south edge carries 181 pins and the north edge 118. The east and west
edges carry none. The positions below are pin centers from the left die edge,
read from the final DEF of run ``release-1.1``. The floorplan check confirms
the pin layer, the pin sides and the south order on the placed layout.

South edge
~~~~~~~~~~

The south edge is cut into eleven slots of 18.306 um, one for each group, in
the bump order of the link PHY column, west to east. Within a lane the order
is data[0] to data[7], frame, fclk, data[8] to data[15], with 0.912 um
between pins. The forwarded clock is thus at the center of its lane.

.. list-table::
   :header-rows: 1

   * - Group
     - First pin, data[0] (um)
     - fclk (um)
     - Last pin, data[15] (um)
   * - rx0
     - 1.404
     - 9.612
     - 16.908
   * - rx1
     - 19.692
     - 27.900
     - 35.196
   * - rx2
     - 38.028
     - 46.236
     - 53.532
   * - rx3
     - 56.316
     - 64.524
     - 71.820
   * - rx4
     - 74.604
     - 82.812
     - 90.108
   * - rx5
     - 92.940
     - 101.148
     - 108.444
   * - rx6
     - 111.228
     - 119.436
     - 126.732
   * - rx7
     - 129.564
     - 137.772
     - 145.068
   * - tx0
     - 147.852
     - 156.060
     - 163.356
   * - tx1
     - 166.140
     - 174.348
     - 181.644
   * - xoff
     - 192.204
     - none
     - none

North edge
~~~~~~~~~~

The 118 north pins are 1.344 um apart from x = 22.044 um to 179.292 um,
between the two history SRAMs, in this order from the west: reg_rst_n,
reg_clk, reg_req, reg_we, reg_addr[0] to [11], reg_wdata[0] to [31],
reg_ack, reg_rdata[0] to [31], test_mode, scan_en, scan_in[0] to [15],
scan_out[0] to [15], rx_rst_n, core_rst_n and core_clk. core_clk is at the
east end, nearest the tx lanes.

Orientation of the four copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy can only be placed as R0, MY, MX or R180, because ASAP7 routes M5 and
M9 vertically and its rows are horizontal. A rotation by 90 degrees would turn
the pin layer and the supply stripes across their preferred direction.

- MY (mirrored about the vertical axis) keeps the lane edge south but
  reverses its order. Such a copy shows xoff at the west end and rx0 at the
  east end, and each lane runs from data[15] to data[0]. The PHY column that
  faces it must use the mirrored bump order, or the lanes cross at chip level
  and spend the 30 um of wire that the tx budget allows.
- MX and R180 put the lane edge on the north side, facing a PHY column there,
  and the register, clock and test pins on the south side. R180 also
  reverses the order along both edges, like MY.

Only R0 was laid out and analysed. A mirrored copy holds the same layout, and
the figures at the block pins carry over to it. The chip-level wiring from
each copy to its PHY column must meet the loads and windows below in its own
orientation.

Power
-----

VDD and VSS each have 18 pin stripes on M9, 1.6 um wide, running from
y = 1.071 um to 124.749 um at a pitch of 10.8 um (final DEF of run
``release-1.1``). VDD stripes are centered at x = 9.08 um plus multiples of
10.8 um up to 192.68 um, and each VSS stripe lies 2.6 um to the west of a VDD
stripe (6.48 um to 190.08 um). The chip grid must connect to all stripes,
because the drop in the block was computed with ideal supplies on all 18
stripes of each net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power on the testbench workload, TT
     - 52.0 mW
     - ``release-1.1``, power check
   * - Static drop, VDD
     - 1.580% (11.1 mV), worst at the map SRAM of lane 0
     - ``release-1.1``, IR check
   * - Static drop, VSS
     - 1.472% (10.3 mV), worst at the map SRAM of lane 6
     - ``release-1.1``, IR check

Release 1.1 gates the clocks of the register groups that are idle most of the
time (see Clocks), and its workload power is 52.0 mW against 64.0 mW in run
``release-1.0``. The sequential cells take 3.4 mW instead of 13.4 mW and the
clock network 4.3 mW instead of 6.2 mW. The SRAMs take 42.4 mW in both runs.
Their share comes from their Liberty views and the specification's figures
for the macros, so the power and the drop are estimates.

The drop analysis takes each 256x128 SRAM at 3.0 mW and each 64x28 SRAM at
0.6 mW, as the specification sets. The specification limits the static drop
to 3% per rail, and the drop from the bumps of the chip to the stripes of the
block adds to the drop inside it. The chip grid may therefore drop at most
1.41% on VDD and 1.52% on VSS at each of the four copies, rounded down. Only
static drop was analysed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Source
     - Period
     - Insertion in the block, SS / FF, run ``release-2.0``
   * - core_clk
     - core_clk, in
     - chip PLL, the 4.5 GS/s readout sample clock divided by 4
     - 888.9 ps
     - 304.7 / 196.6 ps, skew 58.0 / 45.0 ps
   * - rx0_fclk to rx7_fclk
     - rxI_fclk, in
     - forwarded by the readout chip with its lane
     - 1,777.8 ps
     - at most 215.1 / 120.4 ps
   * - tx0_fclk, tx1_fclk
     - txJ_fclk, out
     - core_clk divided by 2 in the block
     - 1,777.8 ps
     - at most 389.0 / 214.9 ps, from core_clk at its port to the txJ_fclk
       pin
   * - reg_clk
     - reg_clk, in
     - chip, asynchronous to the other clocks
     - 20 ns
     - not reported

Insertion figures come from the link report of release 1.1's layout in run
``release-2.0``, whose extraction gives each cut its resistance (run
``release-1.1`` read 295.4, 210.9 and 383.8 ps at SS without it). For
core_clk and the rx clocks
they are the latest arrival at a register clock pin, counted from the edge at
the clock port. The rx clocks share the reference of core_clk but have
unknown, drifting phase. They are asynchronous to core_clk and to each other,
as is reg_clk. In shift mode all flops are clocked from the core_clk pin.

Register groups that are idle most of the time take their clock through an
integrated clock gate of the kit. The gates stand in the core_clk tree and,
for the FIFO words of each lane, in that lane's rxI_fclk tree. The RTL holds
286 gates, and the layout copies each until a copy drives at most 24 registers
within 50 um, which gives 908 gates (ICGx5_ASAP7_75t_R). The test enable of
every gate is scan_en, so every gate is open in shift mode. The gated
registers are sinks of their clock like any other register and count in its
insertion and skew above. The timing of every view (the hand-off constraints
with the SPEF, and the Liberty abstracts) includes them, so the chip needs no
constraint for the gates.

Forwarded clocks
~~~~~~~~~~~~~~~~

Each tx divider toggles on the falling edge of core_clk. txJ_fclk is
therefore a generated clock of core_clk with edges 2, 4 and 6, and it changes
in the middle of each beat of its lane. The block constraints create it on the
output port:

::

    create_generated_clock -name tx0_fclk -source [get_ports core_clk] \
        -master_clock core_clk -edges {2 4 6} [get_ports tx0_fclk]

The chip constraints must create the same clock on the txJ_fclk pin of the
block, with core_clk at the core_clk pin of the block as its source, and time
the tx data and frame pins against it at the PHY. Both tx lanes leave reset on
the same core_clk edge, and tx0_fclk and tx1_fclk are in phase.

Constraints at the block pins
-----------------------------

The block is timed in two modes. Functional mode reads
``constraints/corona_sag.func.sdc`` and then
``constraints/corona_sag.scan.sdc``, which is only valid once the scan chains
are stitched. Shift mode reads ``constraints/corona_sag.shift.sdc``. The chip
constraints must present the same conditions at the block pins.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Condition at the block pins
   * - All clocks
     - all
     - setup uncertainty 27 ps, hold uncertainty 8 ps, 5% OCV on cells and
       nets (10% on the SRAMs)
   * - Inbound lanes
     - rxI_data, rxI_frame
     - valid 200 ps before and 200 ps after each rxI_fclk edge (input delay
       689 ps max and 200 ps min on both edges)
   * - Outbound lanes
     - txJ_data, txJ_frame
     - required valid 330 ps before and after each txJ_fclk edge (output
       delay +330 ps max and -330 ps min on both edges), at most 8.2 fF load,
       which is a 3 fF PHY pin over at most 30 um of wire at 0.173 fF/um
   * - Forwarded clocks
     - txJ_fclk
     - at most 8.2 fF load
   * - Register port
     - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - input and output delay of 10 ns, half the reg_clk period, from the mean
       arrival of reg_clk in the block
   * - Scan ports, functional mode
     - scan_in, scan_out
     - idle, but timed against core_clk at 444 ps, half its period
   * - Data ports, shift mode
     - scan_in, the register port inputs, and every output
     - 2.5 ns against core_clk at 10 ns, a quarter of the period
   * - Inbound lanes, shift mode
     - rxI_data, rxI_frame
     - no clock, because all capture flops take their scan input, and bounded
       like the asynchronous inputs
   * - Asynchronous inputs
     - xoff, core_rst_n, rx_rst_n, reg_rst_n
     - no clock, and bounded to one core_clk period (888.9 ps) from the pin to
       its synchronizer inside the block
   * - Test controls
     - test_mode, scan_en
     - held by case analysis, 0 in functional mode and 1 in shift mode, and
       not timed
   * - Drive and load
     - every input and output
     - inputs driven as by BUFx4_ASAP7_75t_R, outputs loaded with 8.2 fF

The port rules are those of the Corona-SAG interface specification, section
Pin timing. The project's constraint files count the delays of the register
and scan ports from the mean clock arrival in the block. For this they source
the SDC helper of the sign-off installation, whose procedure
``at_mean_arrival`` picks a register near that mean on the layout, so these
files read correctly only where that installation is present. The hand-off
constraints that ``make views`` writes name the chosen register instead (see
Views). The chip team reads those files, not the project's.

Link timing
~~~~~~~~~~~

The link report holds one row for each lane at SS and at FF, and is handed
off as ``corona_sag.link_report.txt`` with the views. Its worst figures on
the ECO layout of run ``release-2.0`` are below, with those of run
``release-1.2`` in parentheses. The layout is the same. The figures moved
because the project's extraction now gives each cut its resistance, as
sign-off's does (design review D6). All lanes and core_clk are within budget
at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - SS
     - FF
   * - rx data-minus-clock spread across a lane's capture flops
     - at most 60 ps
     - 13.6 ps, rx3 (13.1)
     - 4.5 ps, rx3 (3.7)
   * - rx pin window setup slack
     - at least 0
     - 206.6 ps, rx6 (205.9)
     - 192.7 ps, rx6 (191.9)
   * - rx pin window hold slack
     - at least 0
     - 24.7 ps, rx2 and rx3 (26.0)
     - 105.2 ps, rx2 and rx3 (106.6)
   * - rx_fclk insertion
     - at most 350 ps
     - 215.3 ps, rx2 (211.1)
     - 120.5 ps, rx2 (116.3)
   * - tx data and frame valid before a tx_fclk edge
     - at least 330 ps
     - 424.8 ps, tx0 (425.7)
     - 412.6 ps, tx1 (413.7)
   * - tx data and frame valid after a tx_fclk edge
     - at least 330 ps
     - 369.2 ps, tx1 (369.2)
     - 413.6 ps, tx1 (413.6)
   * - tx_fclk insertion at the pin
     - at most 420 ps
     - 389.0 ps, tx1 (383.8)
     - 214.9 ps, tx1 (209.3)
   * - core_clk insertion and skew
     - at most 350 ps and 80 ps
     - 305.1 ps and 58.4 ps (296.0 and 54.3)
     - 196.9 ps and 45.3 ps (184.6 and 38.5)

The rx2 and rx3 pin window hold slack at SS (24.7 ps) and the core_clk skew
at SS, 21.6 ps under its budget, are the tightest of these figures.

Resets
------

The three resets are active low and asynchronous. Each may be asserted at any
time, and each is released into every domain that it reaches through a
synchronizer of that domain. The chip need not align a release to any clock.
Each minimum length covers the slowest clock that its reset must reach, and
core_clk and reg_clk must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - core_rst_n
     - core_clk logic, the tx lanes, both sides of every lane FIFO and the
       core side of the register port
     - 100 ns
   * - rx_rst_n
     - lane capture, demux and both sides of every lane FIFO
     - 20 ns
   * - reg_rst_n
     - the reg_clk side of the register port
     - 60 ns

The specification sets no order between the resets. At power-up the chip
holds all three low for at least their minimum lengths and then releases
them. CONTROL resets to 0x00000300, which leaves all lanes disabled, and the
map of a lane can only be written while the lane is disabled. Software
therefore writes the map of each lane before it sets LANE_ENABLE. After
core_rst_n it writes TIMERS, ROUND and CONTROL in the order and with the
round count that the Corona-SAG block plan gives in section Resets in
operation. A lane whose rx_fclk is stopped stays empty after either reset,
and its FIFO passes only words written after the reset.

At the tx pins, txJ_data and txJ_frame are 0 from the second core_clk rising
edge after core_rst_n falls until a round is sent. txJ_fclk is low from the
falling edge after the first rising edge after core_rst_n falls, and toggles
from the falling edge after the third rising edge after core_rst_n rises.
reg_ack and reg_rdata are low during reg_rst_n. What each reset does alone is
described in the Corona-SAG block plan, section Resets.

Scan
----

Sixteen chains run from scan_in[i] to scan_out[i]. A chain shifts with
test_mode and scan_en at 1, which put all flops, lane capture and the reg_clk
flops included, on the core_clk pin at 10 ns (100 MHz). test_mode is
set before a test starts and held for its whole length. scan_en reaches the
scan flops and the test enables of the clock gates through a buffer tree of
its own.

The chains are stitched by clock branch. In shift mode the clock reaches the
tx branch first, then the core tree, then the capture flops of each lane, and
last the tree of each lane and the reg_clk tree. Each lane and the tx branch
go whole to one chain, and core tree flops fill every chain to 656 or 657
flops. A lane chain runs from its scan input through core tree flops, a
lockup latch, the lane's tree, a second latch, the lane's 16 falling-edge
capture flops and its 16 rising-edge ones, and back through core tree flops
to its scan output. The tx chain ends on the tx branch behind one latch,
which also serves its two falling-edge dividers. The chain that holds the
register port's flops starts with them and goes on into the core tree, which
sees the clock earlier, so it needs no latch. The block holds 17 lockup
latches in all.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock branches from scan_in to scan_out
     - Falling-edge flops
     - Lockup latches
   * - 0, 1, 2, 3, 5, 9, 11, 13 (lanes 0 to 7 in this order)
     - core tree, lane tree, lane capture, core tree
     - 16 each
     - 2 each
   * - 15
     - core tree, tx branch
     - 2
     - 1
   * - 6
     - reg_clk tree, core tree
     - none
     - none
   * - 4, 7, 8, 10, 12, 14
     - core tree
     - none
     - none

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Data at scan_out
   * - 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
     - 656
     - as shifted in
   * - 3, 7, 11, 15
     - 657
     - inverted

The branches come from the stitching report of the placement stage, and the
counts from the scan chain trace and the scan shift simulation of the final
netlist (``make check_scan_shift``), all of run ``release-1.1``. The
simulation shifted 817 cycles through all sixteen chains and passed. No
test patterns were generated, and there is no fault coverage figure.

Views
-----

``make views`` writes the views that the block hands to the chip from the
final routed database into ``build/layout/views/`` (``LAYOUT_DIR/views`` for
a layout built elsewhere). The folder is a build product and is never
committed. The target reruns when the content of the final layout, the
constraints or the view scripts changes. Run ``release-1.1`` ran ``make
views`` on its final layout, and the figures of the abstract LEF, the
constraints, the abstracts and the comparison with flat timing come from it.
Only the common-path figures quoted with the comparison are those of run
``views-route-final`` (``make views`` on the layout of run ``route-final``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``corona_sag.gds``
     - the flow's GDS, merged from the final DEF and the cell layouts, and the
       same file that the sign-off configuration names. The SRAMs are empty
       cells, because the platform has no layout for them.
   * - ``corona_sag.lef``
     - abstract with the outline, the signal pins, the supply pins on M9 and
       obstructions on M1 to M8
   * - ``corona_sag.v``
     - final netlist of the flow, without supply pins
   * - ``corona_sag.supply.v``
     - the same netlist with VDD and VSS ports and the supply pins of every
       cell. Tap and filler cells are left out of both netlists.
   * - ``corona_sag.SS.spef``, ``.FF.spef``, ``.TT.spef``
     - parasitics of the final DEF. ASAP7 has one set of extraction rules,
       so one extraction serves every corner, and the FF and TT files are
       links to the SS file.
   * - ``corona_sag.func.SS.sdc`` and the other five
     - constraints of the functional mode (func) and the shift mode (shift),
       one file for each of SS, FF and TT
   * - ``corona_sag.SS.lib``, ``.FF.lib``, ``.TT.lib``
     - Liberty abstracts of the functional mode, libraries ``corona_sag_SS``
       (0.63 V, 100 C), ``corona_sag_FF`` (0.77 V, 0 C) and
       ``corona_sag_TT`` (0.70 V, 25 C)
   * - ``lef_check.txt``, ``comparison.txt``
     - results of the checks below
   * - ``work/``, ``logs/``
     - constraints, figures and logs of each timer session

Abstract LEF
~~~~~~~~~~~~

``flow/views_lef.tcl`` writes the abstract from the database. The macro is
the die, 201.366 by 125.820 um with its origin at the lower left corner of
the die, of class BLOCK with symmetry X Y. Each signal pin is the M5 shape
given under Outline and pins, and VDD and VSS are the 18 M9 stripes of each
net given under Power. M1 to M8 are obstructed over the whole outline, except
that M5 stays open over each signal pin and one M5 spacing (0.024 um) to
either side of it, from the die edge to the inner end of the pin. A wire of
the top can therefore reach a signal pin on M5 from outside the outline, and
the supply on M9, and nothing else. M8 is closed as well because it carries
the block's own straps. The abstract carries no antenna figures.

``scripts/check_lef.py`` reads the abstract back and compares it with the
final DEF. It checks the following, and fails on any difference:

- the outline against the die
- the set of pins, and the direction, use, layer and rectangles of each
- the supply pins on M9 alone
- every layer from M1 to M8 covered but for openings at the pins, and no
  obstruction within one spacing of a pin along its edge

It passed with 301 pins in both files, 2 of them supply pins, 118 signal pins
on the north edge and 181 on the south edge, all on M5, and 4.1334 um2 of M5
open at the 299 signal pins.

Constraints
~~~~~~~~~~~

``scripts/views_sdc.tcl`` writes the constraints of each mode and corner in
an OpenROAD session on the final DEF with the corner's parasitics. It reads
the project's constraint files as sign-off reads them, the functional and
scan files for the functional mode and the shift file for the shift mode.
Each port budget that counts from the mean clock arrival becomes a literal
``-clock CLOCK -reference_pin [get_pins {...}]`` naming the register that
the sign-off procedure picks at that corner. Each file leaves out the line
that sources the sign-off helper and the source latency estimate of the
forwarded clocks, which holds only before the clock trees are built, and
sets every clock propagated after the clock definitions. Each file begins
with a comment naming its generator and its sources. The script stops if a
written file still names a sign-off file or procedure or a flow variable.

The reference register differs between corners, so each corner has its own
file. The arrivals below are those of the resolving session, with a
BUFx4_ASAP7_75t_R driving every input as sign-off times the block.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Clock
     - Reference pin
     - Arrival late / early (ps)
   * - func SS
     - reg_clk
     - ``u_reg_port.reg_rdata[13]$_SDFFE_PP0P_/CLK``
     - 128.4 / 107.7
   * - func SS
     - core_clk
     - ``u_stabilizer_array.slot_entry[0][16][22][1]$_SDFFE_PP0P_/CLK``
     - 280.1 / 235.8
   * - func FF
     - reg_clk
     - ``u_reg_port.reg_rdata[6]$_SDFFE_PP0P_/CLK``
     - 69.0 / 58.5
   * - func FF
     - core_clk
     - ``u_stabilizer_array.slot_entry[0][2][7][0]$_SDFFE_PP0P_/CLK``
     - 166.9 / 142.5
   * - func TT
     - reg_clk
     - ``u_reg_port.hold_address[10]$_DFFE_PP_/CLK``
     - 90.2 / 76.0
   * - func TT
     - core_clk
     - ``u_reg_port.access_pending$_SDFFE_PP0P_/CLK``
     - 207.3 / 175.9
   * - shift SS
     - core_clk
     - ``g_lane[6].u_rx_fifo.u_write_gray_sync.chain[0]$_DFF_P_/CLK``
     - 295.1 / 247.1
   * - shift FF
     - core_clk
     - ``g_lane[0].u_rx_fifo.read_gray[1]$_SDFFE_PP0P_/CLK``
     - 178.0 / 152.2
   * - shift TT
     - core_clk
     - ``g_lane[3].u_rx_fifo.u_write_reset.chain[3]$_DFF_PN0_/CLK``
     - 218.5 / 187.6

``scripts/views_sdc_check.tcl`` reads each written file in a session of its
own, in which any warning fails the check except the known missing XOR and
XNOR arcs of the fast libraries. It then compares the worst setup and hold
slack at each of the 299 signal ports with the slack that the project's
constraints give in the resolving session. All six files passed, with a
largest difference of 0.0000 ps. The check shows that the written files
time the ports as the project's files do on this layout. It does not check
the procedure's choice of register.

The files name inner pins of the block, the reference registers and, in the
functional mode, the SI pins of the scan flops. A top that reads them with
the block as an instance must prefix those names with the instance path.

Liberty abstracts
~~~~~~~~~~~~~~~~~

``flow/views_liberty.tcl`` writes one abstract a corner in the place and
route tool, each in a session with that corner alone loaded. It reads the
corner's functional hand-off constraints less the driving cells, whose delay
would otherwise stand in every arc from a clock pin, and the corner's
parasitics. Each abstract holds one cell ``corona_sag`` with the 299 signal
pins and the VDD and VSS supply pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs
   * - rxI_data, rxI_frame
     - setup and hold on both edges of rxI_fclk, with early and late tables
   * - txJ_data, txJ_frame
     - rising edge of core_clk to the pin
   * - txJ_fclk
     - clock output, falling edge of core_clk to the pin (the divider's edge)
   * - reg_req, reg_we, reg_addr, reg_wdata
     - setup and hold against reg_clk
   * - reg_ack, reg_rdata
     - rising edge of reg_clk to the pin
   * - core_clk, rxI_fclk, reg_clk
     - minimum period, minimum pulse width and clock tree insertion (core_clk
       209 to 271 ps at SS and 129 to 168 ps at FF, for a step at the pin)
   * - xoff, core_rst_n, rx_rst_n, reg_rst_n
     - setup only, against the clocks of their synchronizers
   * - scan_in, scan_out
     - setup and hold, or clock to output, against the clock of the chain's
       first or last flop (reg_clk for scan_in[6], core_clk for the others)
   * - test_mode, scan_en, rxI_data[0], reg_wdata[31:28]
     - none. The test controls are held by case analysis and the other pins
       are not read.

The setup and hold arcs already hold the block's 5% derates and no clock
uncertainty. The clock-to-output arcs carry no derate and take the cell derates
of the timer that reads them, as any cell does. The comparison below times the
abstract on that basis, with the uncertainty and cell derates of the block's
constraints, and agrees with flat timing. The abstract writer leaves out path
exceptions that use ``-through`` or ``-to``, and its log says so. Here those
are the bounds on the SI pins of the scan flops, so the abstract times scan_in
as plain data in the functional mode. The setup arcs of xoff and the resets
stand for the block's bound of 888.9 ps from the pin to the synchronizer.

The abstract against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/views_timing.tcl`` times the ports of the block in OpenROAD twice at
each corner, with the corner's functional hand-off constraints less the input
driving cells:

- flat, from ``corona_sag.v`` and the corner's SPEF, which must annotate
  every driver in full
- as the one cell of the abstract in a wrapper with the block's ports, with
  the abstract LEF. The constraints that name the inside of the block (the
  SRAM derates and the scan exceptions) are left out, and the flat arrival of
  each reference register moves into the port delay. The late arrival is
  added to the ``-max`` input delays and taken from the ``-max`` output
  delays, and the early one likewise for ``-min``.

``scripts/views_table.py`` takes the worst slack of each lane and of each
side of the register port in both views. It fails on a port that one view
times and the other does not, on a group without figures, on a missing arc of
the abstract, and where the abstract is more than 2 ps optimistic. It passed
at SS, FF and TT. Slack is in ps, and the difference is the abstract less
flat, so a negative difference is pessimism of the abstract.

.. list-table:: Run ``release-1.1``, SS
   :header-rows: 1

   * - Lane or port
     - Setup, flat
     - Setup, abstract
     - Difference
     - Hold, flat
     - Hold, abstract
     - Difference
   * - rx0
     - 224.4
     - 224.4
     - 0.0
     - 48.5
     - 49.2
     - 0.7
   * - rx1
     - 224.0
     - 224.0
     - 0.0
     - 48.7
     - 49.4
     - 0.7
   * - rx2
     - 239.6
     - 239.6
     - 0.0
     - 27.5
     - 28.2
     - 0.6
   * - rx3
     - 239.4
     - 239.4
     - 0.0
     - 27.6
     - 28.2
     - 0.6
   * - rx4
     - 222.7
     - 222.7
     - 0.0
     - 47.4
     - 48.1
     - 0.6
   * - rx5
     - 224.7
     - 224.8
     - 0.0
     - 48.3
     - 48.7
     - 0.4
   * - rx6
     - 207.4
     - 207.4
     - 0.0
     - 68.1
     - 68.5
     - 0.5
   * - rx7
     - 208.3
     - 208.3
     - 0.0
     - 67.2
     - 67.7
     - 0.4
   * - tx0
     - 95.6
     - 68.6
     - -27.0
     - 40.6
     - 13.5
     - -27.1
   * - tx1
     - 95.8
     - 68.8
     - -27.0
     - 39.2
     - 12.1
     - -27.1
   * - register port inputs
     - 9,490.9
     - 9,490.6
     - -0.3
     - 59.5
     - 58.9
     - -0.6
   * - register port outputs
     - 9,718.6
     - 9,718.3
     - -0.3
     - 133.9
     - 134.0
     - 0.0

.. list-table:: Run ``release-1.1``, FF
   :header-rows: 1

   * - Lane or port
     - Setup, flat
     - Setup, abstract
     - Difference
     - Hold, flat
     - Hold, abstract
     - Difference
   * - rx0
     - 201.2
     - 201.2
     - 0.0
     - 119.0
     - 119.3
     - 0.3
   * - rx1
     - 201.1
     - 201.1
     - 0.0
     - 119.2
     - 119.5
     - 0.3
   * - rx2
     - 210.1
     - 210.1
     - 0.0
     - 107.4
     - 107.7
     - 0.3
   * - rx3
     - 210.1
     - 210.1
     - 0.0
     - 107.4
     - 107.7
     - 0.3
   * - rx4
     - 201.1
     - 201.1
     - 0.0
     - 117.7
     - 117.9
     - 0.3
   * - rx5
     - 201.3
     - 201.3
     - 0.0
     - 118.9
     - 119.1
     - 0.2
   * - rx6
     - 192.5
     - 192.5
     - 0.0
     - 128.9
     - 129.1
     - 0.2
   * - rx7
     - 192.8
     - 192.8
     - 0.0
     - 128.5
     - 128.7
     - 0.2
   * - tx0
     - 84.7
     - 69.0
     - -15.8
     - 84.2
     - 68.4
     - -15.9
   * - tx1
     - 83.5
     - 67.8
     - -15.7
     - 83.8
     - 67.9
     - -15.8
   * - register port inputs
     - 9,736.9
     - 9,736.7
     - -0.2
     - 22.7
     - 22.5
     - -0.2
   * - register port outputs
     - 9,859.5
     - 9,859.4
     - -0.1
     - 60.4
     - 60.4
     - 0.0

The rx lanes and the register port agree within 0.7 ps. The abstract is up
to 0.7 ps optimistic on rx hold, within the 2 ps that the comparison allows,
and this run does not trace the residue further. The tx lanes read 27.0 to
27.1 ps worse from the abstract at SS and 15.7 to 15.9 ps worse at FF. In the
block the tx data flops and the divider that drives txJ_fclk share the tx
branch of the core_clk tree, and flat timing removes the clock reconvergence
pessimism of that common branch. The abstract has separate arcs for the data
and the clock and cannot carry the common branch, so its tx figures are
pessimistic. Run ``views-route-final`` read that credit as 22.6 ps at SS and
13.2 ps at FF on the path to tx0_data[3], against differences of 23.0 and
13.5 ps in release 1.0. The credit in the flat session of run ``release-1.1``
was not read, so the larger differences of this run are not yet traced to it
in full. Flat timing, as in the link report, is the reference for the tx
pins. At TT (in ``comparison.txt``) the tx lanes read 20.0 ps worse and the
other ports agree within 0.4 ps.

These figures are taken without input driving cells, so they are not the
block's sign-off figures, which have a BUFx4_ASAP7_75t_R at every input. The
rx figures with driving cells are those of Link timing.

What the top's constraints must add
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clocks at their chip sources, with the periods and relations given
  under Clocks, propagated.
- The forwarded clocks as generated clocks on the block's txJ_fclk pins, as
  under Forwarded clocks. The abstract gives the delay from the falling edge
  of core_clk to each txJ_fclk pin, but Liberty cannot state that txJ_fclk is
  core_clk divided by 2. With the block's core_clk pin as the source, the
  clock's latency runs through that arc::

      create_generated_clock -name tx0_fclk \
          -source [get_pins u_block/core_clk] -master_clock core_clk \
          -edges {2 4 6} [get_pins u_block/tx0_fclk]

- The pin windows of Constraints at the block pins, for the rx lanes as input
  delays on both edges of rxI_fclk and for the tx lanes as output delays on
  both edges of txJ_fclk at the PHY, with the PHY pin and its wire as the
  load of each tx pin.
- The register port budgets, which count from the mean arrival of reg_clk in
  the block, and which the abstract cannot express. With the abstract, the
  arrival at the reference register is added to the input delays and taken
  from the output delays, the late one for ``-max`` and the early one for
  ``-min``. From a step at the reg_clk pin it is 120.6 / 101.6 ps at SS,
  65.6 / 55.7 ps at FF and 85.3 / 72.2 ps at TT (late / early), and with a
  BUFx4_ASAP7_75t_R at the pin it is as in the table of the hand-off
  constraints above.
- The top's cell derates on the abstract's cell, as on any cell, and no check
  derate on it, because its setup and hold arcs already hold the block's
  derates. The clock uncertainty of Constraints at the block pins is the
  top's to apply, since the arcs carry none.
- test_mode and scan_en at 0 in the functional mode. The abstracts hold the
  functional mode only, so shift mode at the top is timed flat with
  ``corona_sag.v``, the SPEF and ``corona_sag.shift.CORNER.sdc``.
- xoff, core_rst_n, rx_rst_n and reg_rst_n asynchronous, with no hold check
  and a bound on the top's part of the path.
- scan_in and scan_out idle in the functional mode. They can be left
  unconstrained there, because the abstract times scan_in as plain data.

Estimates
~~~~~~~~~

None of the compared figures rests on the typical-only SRAM view. For every
compared port the flat session followed the worst setup and hold path, and
none of these paths passes through an SRAM (column ``sram`` of
``comparison.txt``). The abstracts of every corner were written with the one
typical SRAM view and the 10% SRAM derate of the block's constraints, so an
abstract figure that rests on an SRAM path would be an estimate. In run
``release-1.1`` the path that sets the minimum period of core_clk in the
abstracts (832.7 ps at SS) and the worst setup slack through an SRAM were not
read. The worst setup path at SS in sign-off has 57.8 ps of slack and does not
pass through an SRAM. The arcs of the scan ports, xoff and the resets were not
traced for SRAM paths.

Checks on damaged inputs
~~~~~~~~~~~~~~~~~~~~~~~~

``make check_views_bad_input`` requires each check to fail on a damaged copy.
It passed on the views of an earlier layout and was not run on those of run
``release-1.1``. On the earlier views the LEF check failed on a LEF with
rx3_fclk moved to M4 and on a LEF cut short. The constraints check failed on
each of the 128 rx pins that are read, in the SS functional file with the rx
hold budgets raised from 200 to 210 ps. The comparison failed on an SS
abstract without the setup and hold arcs of lane 5, for lane 5 alone.

What was not checked in the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No router has connected to the abstract's pins, since there is no top yet.
  Pin access was checked geometrically only.
- The GDS view was not checked again. It is identical to the flow's GDS that
  the sign-off configuration names, which DRC and LVS of run
  ``release-1.1`` read.
- The netlist with supply pins was written and neither simulated nor
  compared.
- The SPEF is the project's own OpenROAD extraction of the final DEF, and it
  was not compared with sign-off's extraction.
- The shift constraints were checked for equal port slack only, since there
  is no abstract of the shift mode.
- The asynchronous-input arcs, scan port arcs, minimum periods, pulse widths,
  pin capacitances and limits of the abstracts were not compared with flat
  timing. Only the lanes and the register port were.
- The abstracts were compared with the block's own constraints, not inside a
  chip.

What was not checked
--------------------

- The SRAMs are black boxes in DRC and LVS, taken as their LEF pins (run
  ``release-1.1``).
- ASAP7 has no LVS deck. LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no devices.
- The DRC deck ran on 55 of the die's 273 windows, and 56,768 markers in 16
  rules that stock blocks also break were not judged (run
  ``release-1.1``).
- The SRAMs have typical timing only. Paths to and from an SRAM are timed at
  SS and FF with that view and 10% derate, and their figures are estimates.
- Only static IR drop was analysed, and only the R0 orientation.
- No test patterns were generated.

Limits of operation
-------------------

The block loses no record of an open round while the largest phase
difference S between enabled lanes and the time X for which xoff is high
while a round is sent together stay within S + X <= N/16 - 7 core cycles,
41 at N = 768 (Corona-SAG block plan, section Bounds). The lanes may
therefore differ by up to 41 cycles with xoff low, and xoff can be held that
long with aligned lanes. The two share one margin.

Round tags are five bits and repeat every 32 rounds. xoff must not hold a
round for 16 round times (16 x N/8 = 1,536 core cycles at N = 768) or more
while records keep arriving. Beyond that the block cannot tell a round from
the one 32 later. Records 17 to 31 rounds ahead are dropped as strays, and
records of round T+34 would be taken as T+2 once T has left and sent under a
round count 32 lower. Once xoff falls after holding a round for longer than
S + X allows (and for less than 16 round times), rounds may be short or lost
while the block catches up, and every round that starts at the pins three
round times after xoff falls, or later, is full.

These bounds hold for rounds that close by count or by lane order. A short
round that closes by SKEW_TIMEOUT loses the records of its latest lane that
come more than SKEW_TIMEOUT cycles after the first record of the next round.
If xoff is high for X cycles while such a round is sent, the round two ahead
loses about its first X records on each lane, which are counted as OVERRUN
drops. The round after the short one then closes by lane order, and every
round from the third after the short one is full.

A reset in operation can cost rounds as well. The rounds that each reset
costs, and the writes that software makes after core_rst_n before rounds are
sent again, are given in the Corona-SAG block plan, section Resets in
operation.
