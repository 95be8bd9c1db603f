======================
Leda-SLC integration
======================

The slice is delivered as one hard block, slc, which contains the four slc_bank partitions and the
slc_tag partition. Its outline on the current floorplan is 433.94 x 309.96 um, with the banks along
the north edge, u_tag in the south-east corner and the spine, which holds the top's own logic,
between them. The I/O port faces west, the CPU and snoop ports face north, the memory port faces
south, and the two fabric links cross the block from north to south. The behaviour at the ports is
specified in the interface document (Leda-SLC interface) and is not repeated here.

Views
=====

``make flow-handoff-slc`` writes every view of the block into build/slc/handoff/. It runs the
top's stages that are not current, including the final stage, so it takes hours on a fresh build.
Each view is rewritten only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - slc.gds
     - The final layout, with the partitions' layouts merged in by cell name.
   * - slc.lef
     - The abstract, in which every layer that the block uses is blocked.
   * - slc_ss.lib, slc_ff.lib, slc_tt.lib
     - Timing models at SS, FF and TT, each written in a session with only its corner loaded.
   * - slc_ss.insertion, slc_ff.insertion, slc_tt.insertion
     - Mean clock arrival from the clk pin at the top level's own registers, in ps, at each corner.
   * - slc.v, slc_power.v
     - The final netlist, without and with the VDD and VSS connections.
   * - slc.spef
     - Parasitics of the routed wires.
   * - slc_func.sdc, slc_shift.sdc
     - The constraints that the block is timed with, in the functional and the scan shift mode.
   * - slc_pins.csv, slc_pins.txt
     - The pin order along each die edge, and its summary with the buses as bit ranges.

The timing models are written from a copy of the functional constraints without
set_driving_cell, so a port's driver is not counted into its arcs and you time the block with your
own drivers. The clock latency inside the block is kept in the models, whose clock source latency
is 0. The kit has one extraction rule set, so slc.spef serves all three corners. slc.v and
slc_power.v instantiate slc_bank and slc_tag as cells. For a gate-level simulation of the whole
slice you also need their netlists, which ``make flow-handoff-slc_bank`` and
``make flow-handoff-slc_tag`` write in the same form into build/slc_bank/handoff/ and
build/slc_tag/handoff/.

The constraints read /opt/signoff/sdc.tcl, the sign-off command's procedures that place the port
budgets at the mean clock arrival, so that file must be present where you read them.

In slc_pins.csv each row gives the edge, the position along it, the pin, its direction, its layer
and the centre of its shape in um. North and south are listed from west to east, west and east from
south to north. In slc_pins.txt a bus is written as name[first:last], its bits in the order that
they meet along the edge. To list the order from any placed database, run::

   openroad -python -exit scripts/pin_order.py DATABASE PINS.csv PINS.txt

The script fails with a FAIL line on a database that it cannot read, on a pin without placement
and on a signal pin that does not touch the die edge. ``make check-pins-bad`` shows both of the
first two failures.

Pins and edges
==============

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - Ports
     - Edge
     - Layers
     - Position
   * - ``io_``
     - West
     - M4 and M6
     - Along the spine, below the banks
   * - ``cpu_``
     - North
     - M7
     - Over u_bank0 and u_bank1, the western two banks
   * - clk, rst_n
     - North
     - M7
     - In the channel at the centre of the edge
   * - fab_s_in, fab_n_out
     - North
     - M7
     - Over u_bank2
   * - ``snp_``
     - North
     - M7
     - Over u_bank3, the eastern bank
   * - ``mem_``
     - South
     - M5 and M7
     - From 20% to 50% of the die width, below the hub
   * - fab_s_out, fab_n_in
     - South
     - M7
     - Each bit straight below its partner on the north edge
   * - scan_in, scan_out, scan_en
     - East
     - M4 and M6
     - Level with the bus corridor between the banks and u_tag

The north pins of each group are placed evenly on M7 tracks in name order, so every bus there runs
from bit 0 in the west. The pins on the west, south and east edges, apart from the links, are
placed by the pin placer in an order of its own, which slc_pins.txt lists as runs of bits. The
block routes signals on M1 to M7 and uses M8 and M9 for its power grid.

Clock and reset
===============

There is one clock, clk, at 1.0 GHz in operation and 100 MHz in scan shift. The clock uncertainty
is 30 ps for setup and 8 ps for hold. Inside the block the clock runs from its pin down the channel
between u_bank1 and u_bank2 to a root in the spine, which feeds the top's registers, the
write-buffer macros and the clock pins of the five partitions.

Every port budget counts from the mean clock arrival at the top level's own registers, not from
the clk pin, and the block's tree is built to bring the partitions' registers within 30 ps of
these. Your clock tree must therefore reach the clk pin earlier than your own registers by the
insertion delay in slc_<corner>.insertion, as the block's tree does for its partitions. The figure
comes from the routed block, so it is given only in the views.

rst_n is synchronous and active low, and it must be held low for at least 8 cycles. It is timed as
data, with the budget below. The block registers it once at the top and then once more in each
level, so all its registers leave reset on the same edge, two edges after the port. After rst_n
rises, every valid and ready output stays low for at least 256 cycles while the sets are cleared.
scan_en must be low in operation.

Port budgets
============

A budget is the delay outside the block, from the mean clock arrival, given as the input or output
delay. Every minimum delay is 0. The constraints drive each input with a BUFx4_ASAP7_75t_R and
load each output with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Ports
     - Functional mode, ps
     - Scan shift, ps
   * - ``io_``
     - 400
     - 4,000
   * - ``cpu_``, ``snp_``
     - 500
     - 4,000
   * - ``mem_``
     - 450
     - 4,000
   * - fab_s_in, fab_n_in, fab_s_out, fab_n_out
     - 500
     - 4,000
   * - rst_n (input only)
     - 500
     - 4,000
   * - scan_in, scan_en, scan_out
     - 400
     - 4,000

In the shift mode the period is 10,000 ps and every budget is 40% of it.

Fabric links
============

The two 300-bit links only pass through the block. fab_s_out equals fab_s_in of two rising edges
earlier, bit for bit, and fab_n_out follows fab_n_in in the same way. The links have no reset and no
enable, and they keep shifting through a reset. Both register stages stand in the spine under the
crossing, and each link keeps its bit order along both edges: bit n of fab_s_out lies straight below
bit n of fab_s_in, and bit n of fab_n_in straight below bit n of fab_n_out, so the link wires on
either side of the block need not cross.

Power
=====

The block's supply pins are its M9 straps, VDD and VSS, which run north to south and alternate 25
um apart (1.6 um wide, one strap of each net every 50 um). Below them M8 straps (1.6 um wide, 10 um
pitch) run east to west, and M5 straps (5.4 um pitch) and the M1 and M2 rails reach the cells, the
write-buffer macros and the partitions, whose supply pins are their M5 straps.

The block's drop is analysed with the bumps of your grid standing on its M9 straps, 16 um pads on a
50 um pitch for each net, with the VDD and VSS pads offset by 25 um in both directions. Each pad
feeds its strap at nine points 2 um apart. Place your bumps at the same points, or check the drop
again with yours.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Net
     - Strap centres x, um
     - Pad centres y, um
   * - VDD
     - 44.36 to 394.36, every 50 (8 straps)
     - 17.48 to 267.48, every 50 (6 rows, 48 bumps)
   * - VSS
     - 19.36 to 419.36, every 50 (9 straps)
     - 42.48 to 292.48, every 50 (6 rows, 54 bumps)

The static drop allowed is 3% of the supply per rail, of which 2.0% is the top's, from the bumps to
the partition pins and the top's cells, and 1.0% each partition's.
