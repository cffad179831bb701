..
   ========================================================================
   integration.rst
   Notes for placing the block in the chip
   ========================================================================

###########################
Hibbing-ETR Integration
###########################

Hibbing-ETR is delivered as one hardened, flat block, ``hibbing_etr``, for
the strip between the DDR controller to the north and the transport
processor to the south. The input link comes from the demultiplexer on the
west edge and the output link goes to the remultiplexer on the east edge.
The chip carries one instance. The block is a rectangle of 3,856 by 964 µm
(3.717 mm²) with its origin at the south-west corner, and ``make handoff``
writes every view that the chip needs from the final database.

The outline, pins, bands and supply straps are set by the floorplan and
grid scripts and change only with them. Every other figure in this
document is measured on a routed database by ``make handoff``, and the
figures of the hand-off are taken from its run on the final ECO database
of the full sign-off run (``make signoff``). The figures below come from
the sign-off run of release 1.3 on cde3cab and the hand-off of its
database (run record "Release 1.3: sign-off of the sequencer change"),
which signed the block off. The figures of earlier databases, among them
releases 1.0 to 1.2, are kept in their run records and are not repeated
here.


1 Pins
======

The signal pins are 0.30 µm wide and reach 0.80 µm into the block. Their
centres are listed below in µm from the south-west corner, as the pin
script places them.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``in_data[0]`` to ``in_data[31]``
     - west
     - Metal3
     - y 467.88 for bit 0, then 2.52 lower for each bit, to 389.76
   * - ``in_valid``, ``in_ready``
     - west
     - Metal3
     - y 470.40 and 472.92
   * - ``out_data[0]`` to ``out_data[31]``
     - east
     - Metal3
     - y 467.88 for bit 0, then 2.52 lower for each bit, to 389.76
   * - ``out_valid``, ``out_ready``
     - east
     - Metal3
     - y 470.40 and 472.92
   * - ``core_clk``, ``link_clk``
     - south
     - Metal4
     - x 1,689.12 and 1,708.32, in the channel between ``u_nbr1`` and
       ``u_nbr2``
   * - ``core_rst_n``, ``link_rst_n``
     - south
     - Metal2
     - x 1,693.92 and 1,703.52
   * - ``scan_en``, ``scan_mode``
     - south
     - Metal2
     - x 2,583.36 and 2,588.16
   * - ``scan_in[7]`` to ``scan_in[0]``
     - south
     - Metal2
     - x 2,592.96 for bit 7, then 4.8 east for each lower bit, to 2,626.56
   * - ``scan_out[7]`` to ``scan_out[0]``
     - south
     - Metal2
     - x 2,631.36 for bit 7, then 4.8 east for each lower bit, to 2,664.96
   * - ``VDD``, ``VSS``
     - top
     - TopMetal1
     - the supply straps (section 3)

The north edge has no pins. Each input pin drives the gate of one buffer
or delay cell inside the block (each clock pin two buffers). The abstract
carries no antenna figures, so the chip's antenna check cannot see those
gates. The chip must place an sg13g2_antennanp beside each pin that it
drives into the block, before its global routing.


2 Layers and blockages
======================

The block routes its signals on Metal2 to Metal5, its clock trunks on
Metal4 and Metal5, and its grid on Metal1, Metal4, Metal5 and TopMetal1.
The abstract obstructs each layer as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - In the abstract
     - Left to the chip over the block
   * - Metal1 to Metal4
     - obstructed over the whole outline
     - nothing
   * - Metal5
     - obstructed outside the eight reserved bands
     - the reserved bands, east to west over the full width
   * - TopMetal1
     - the supply pins, no obstruction
     - vias onto the supply pins
   * - TopMetal2
     - nothing
     - the whole layer

The reserved bands hold 576 of the 2,296 Metal5 tracks (0.42 µm pitch)
over the outline height, 72 tracks or 30.02 µm to a band. The bands lie at
the heights listed below, in µm above the south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Band
     - From
     - To
   * - 0
     - 45.26
     - 75.28
   * - 1
     - 165.38
     - 195.40
   * - 2
     - 286.34
     - 316.36
   * - 3
     - 406.46
     - 436.48
   * - 4
     - 527.42
     - 557.44
   * - 5
     - 647.54
     - 677.56
   * - 6
     - 768.50
     - 798.52
   * - 7
     - 888.62
     - 918.64

The read-back of section 9 fails if a Metal5 shape of the GDS lies inside
a band, if any shape is on TopMetal2, or if a TopMetal1 shape lies outside
the supply pins. Between the strap pairs TopMetal1 is empty, but the chip
should route over the block on TopMetal2 and in the bands only.


3 Power
=======

The block has one supply, VDD, and one ground, VSS, and no power domains.
Its supply pins are the TopMetal1 straps of its grid, listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Shapes
   * - ``VSS``
     - 51 straps of 2.2 µm from y 11.12 to 952.78, the first at x 22.58,
       at a pitch of 75.6 µm
   * - ``VDD``
     - 51 straps of 2.2 µm from y 11.12 to 952.78, the first at x 26.78,
       at a pitch of 75.6 µm

Each VSS strap and the VDD strap east of it form a pair. The chip grid
joins them from TopMetal2 with vias onto the straps, as a macro grid that
only connects (add_pdn_connect).

The static IR drop limit of 3% of the supply on each rail is shared with
the chip, as the specification's section 11.2 sets out. The block takes
0.5% and the chip 2.5%, counted from the chip's supply to the block's
TopMetal1 pins. The block's own drop and the current that the chip must
deliver are listed below. They come from sign-off's power and IR checks of
the final database with the workload activity and ideal supplies on all
102 straps, run at each corner with ``-D power_corner``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Mean current
     - Drop on VDD
     - Drop on VSS
   * - typ_1p20V_25C
     - 57.9 mA (69.51 mW)
     - 1.92 mV (0.160%)
     - 2.01 mV (0.168%)
   * - slow_1p08V_125C
     - 52.4 mA (56.64 mW)
     - 1.76 mV (0.163%)
     - 1.78 mV (0.165%)


4 Clocks
========

Both clocks enter on the south edge. Their requirements at the block pins
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - ``func``
     - ``shift``
     - Relation
   * - ``core_clk``
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
     - none to ``link_clk``
   * - ``link_clk``
     - 12.345 ns (81 MHz)
     - 40 ns (25 MHz)
     - the clock of both links, shared with the demultiplexer and the
       remultiplexer

The two clocks are asynchronous inside the block, and the chip may derive
them from unrelated sources. The port budgets count from the clock arrival
at one register of the clock's own tree, the one nearest the mean arrival
over all its registers. The arrivals are listed below, as the read-back
of the final database writes them to its summary. They count from the
clock edge at the input of the sg13g2_buf_4 that the block assumes on
each clock port, as sign-off times it. The early and late
figures are those of the reference register with 5% variation, and the
mean is nominal.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - Mean
     - Early
     - Late
   * - ``core_clk``
     - slow
     - 2.0764 ns
     - 1.9724 ns
     - 2.1800 ns
   * - ``core_clk``
     - fast
     - 0.9217 ns
     - 0.8755 ns
     - 0.9676 ns
   * - ``link_clk``
     - slow
     - 1.6320 ns
     - 1.5397 ns
     - 1.7017 ns
   * - ``link_clk``
     - fast
     - 0.7571 ns
     - 0.7040 ns
     - 0.7781 ns

The chip must clock the link registers of the demultiplexer and the
remultiplexer as late as the block's reference register, so that the
budgets of section 7 hold. Timed from the model, that register's arrival is
the chip's clock delay to the driver of the block's pin plus the figure
above. The models also give the insertion delay from the pin itself to the
earliest and latest register, rising edge, as listed below. They are read
from the clock tree arcs of the final database's models.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Corner
     - Earliest register
     - Latest register
   * - ``core_clk``
     - slow
     - 1.617 ns
     - 2.461 ns
   * - ``core_clk``
     - fast
     - 0.746 ns
     - 1.114 ns
   * - ``link_clk``
     - slow
     - 1.380 ns
     - 1.764 ns
   * - ``link_clk``
     - fast
     - 0.636 ns
     - 0.832 ns

The link port registers lie at the two ends of the link tree. Their clock
arrival and skew, timed like the figures above with sign-off's SPEF of
each corner, are listed below. The skew is the spread of the late
arrivals.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Early arrival
     - Late arrival
     - Skew
   * - slow
     - 1.4751 to 1.5165 ns
     - 1.6303 to 1.6761 ns
     - 46 ps
   * - typ
     - 0.9630 to 0.9965 ns
     - 1.0643 to 1.1014 ns
     - 37 ps
   * - fast
     - 0.6793 to 0.7067 ns
     - 0.7508 to 0.7811 ns
     - 30 ps

The block's own timing includes the offset between each port register and
the reference register, so the chip balances its link partners against the
reference arrival alone.


5 Resets
========

``core_rst_n`` and ``link_rst_n`` are asynchronous and active low. They may
be asserted and released in any order and at any time, and each may be
used alone. Each is asserted asynchronously in its own domain and released
on the second edge of its own clock. It reaches the other domain only
through a synchronizer, stretched by 16 cycles of its own clock. A pulse
that resets a flip-flop is therefore seen in full by both domains, and the
chip needs no sequencing of its own. A chip reset asserts both and may
release them in either order. The ports open about 22 link cycles after the
later release.

The link partners must treat the ports as closed while ``in_ready`` and
``out_valid`` are low. After ``core_rst_n`` falls alone, up to three words
(four when the synchronizer resolves late) can still be taken or given on
each link before the ports close. The words
taken are discarded inside the block, so the demultiplexer must not count
on them, and the stream restarts with the next start code after the reset.
The effect of each reset alone is given in the interface document, section
7. A link reset alone restarts the output at a NAL unit boundary and keeps
configuration and parameter sets. A core reset alone clears them, so the
stream's parameter sets and the configuration packets must be sent again
before its slices are transcoded.

The reset ports are bounded to one core period (8.333 ns, 20 ns in
``shift``) from the chip's reset source, without a hold check. In test,
``scan_mode`` takes both reset ports straight to the flip-flops, so the
tester controls the resets directly.


6 Test
======

The block has full scan with eight chains, which the chip's scan controller
reaches through the ports listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - 1 during shift, 0 in functional operation and capture
   * - ``scan_mode``
     - 1
     - 1 throughout test, so that the reset ports drive the flip-flops
       directly
   * - ``scan_in``
     - 8
     - chain inputs, bit k feeding chain k
   * - ``scan_out``
     - 8
     - chain outputs, bit k from chain k

During shift both clocks run at 40 ns, ``scan_en`` and ``scan_mode`` are
held at 1, and both resets are held released (high). ``scan_en`` also
enables every clock gate. The macros are not in the chains. The chains are
listed below. Their lengths are read from the final database by the
hand-off run.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chain
     - Clock
     - Registers
     - Inverting
   * - 0 to 6
     - ``core_clk``
     - 1,112 to 1,118
     - no
   * - 7
     - ``link_clk``
     - 333
     - no

A load takes as many shift cycles as the longest chain has registers.
Every register is clocked on the rising edge and shifts from Q, so no
chain inverts. The order of the registers is in the scan description
(section 8).


7 Port budgets
==============

The budgets are the delays outside the block, counted from the reference
register's clock arrival of section 4. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Direction
     - ``func``
     - ``shift``
   * - ``in_data``, ``in_valid``
     - input
     - 4.9 ns on ``link_clk``
     - 4.9 ns on ``link_clk``
   * - ``in_ready``
     - output
     - 4.9 ns on ``link_clk``
     - 4.9 ns on ``link_clk``
   * - ``out_data``, ``out_valid``
     - output
     - 5.6 ns on ``link_clk``
     - 5.6 ns on ``link_clk``
   * - ``out_ready``
     - input
     - 5.6 ns on ``link_clk``
     - 5.6 ns on ``link_clk``
   * - ``scan_in[0..6]``, ``scan_out[0..6]``
     - in, out
     - 2.0 ns on ``core_clk``
     - 10 ns on ``core_clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - 2.0 ns on ``link_clk``
     - 10 ns on ``link_clk``

The minimum delay outside is 0 on every port. The block assumes an
sg13g2_buf_4 driving every input and 10 fF on every output.


8 Hand-off views
================

``make handoff`` runs after ``make eco`` and writes the views below into
``build/handoff/`` from the ECO database. Each SPEF is sign-off's own
extraction of that database at one of its corners, made at the end of the
ECO stage, and is named after the corner. Every view is then read back
(section 9), and the target fails when a view is missing or a read-back
fails. ``make handoff-views`` does the same without running the flow, and
stops at once when the ECO database, its GDS, its extraction or the
generated rules are missing. The views are generated and never committed.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Content
   * - ``hibbing_etr.gds``
     - the layout with the kit's SRAM layouts merged
   * - ``hibbing_etr.lef``
     - the abstract: outline, signal pins, supply pins and the
       obstructions of section 2
   * - ``hibbing_etr_MODE_CORNER.lib``
     - the timing model for each mode (``func``, ``shift``) and sign-off
       corner
   * - ``hibbing_etr.v``
     - the netlist without fill cells, for timing and simulation
   * - ``hibbing_etr.pg.v``
     - the netlist with supply pins and every cell, for LVS
   * - ``hibbing_etr_CORNER.spef``
     - the parasitics of each sign-off corner
   * - ``hibbing_etr_MODE.sdc``
     - the constraints of each mode, resolved on the database
   * - ``hibbing_etr_scan.txt``
     - the scan chains, register by register
   * - ``hibbing_etr_spares.txt``
     - the spare cells: instance, cell, location, orientation and the tie
       cell on each input
   * - ``SHA256SUMS``
     - the checksum of every view

8.1 Abstract and GDS
--------------------

The abstract is placed like a macro. Its pins are those of section 1 and
its obstructions those of section 2. The GDS replaces it at stream-out and
holds the same top cell, ``hibbing_etr``, with the same extent.

8.2 Timing models
-----------------

Each model is written with only its own corner loaded, and from the
constraints of its mode as they are, with an sg13g2_buf_4 driving every
input, so that the clock tree and the input paths are timed as in the
block. The delay of that driver into the lumped capacitance of the model
pin is then taken off every arc that holds it (clock tree path,
clock-to-output, setup and hold), since the chip times its own driver
into that pin. The clock arcs (min and max clock tree path) give the
block's insertion delay from the pin, and the clock-to-output arcs include
it.

A model written without drivers, with only the driver's slew at each
input, had a clock tree 46 ps slower than the block's at ``core_clk`` in
the read-back of the fourth pass (slow corner). OpenSTA times the port net
behind an ideal slew as a wire of its own, with a slower edge at the first
clock buffer, where behind a driver it counts the net in the driver's
delay.

OpenSTA writes the arcs of a model without the 5% variation. The setup and
hold checks of each input are therefore raised by what the variation takes
from that input's slack in the block's own timing, less what it moves the
reference register. That variation includes the driver's own, which the
chip derates again, so the inputs read up to about 20 ps worse in the model
than in the block at the slow corner. The clock-to-output arcs stay
nominal. The chip must time the block with propagated clocks, since the
model's clock tree delay is applied only then, and must not derate the
instance again. The stand-in top of section 9 does both, with these lines:

.. code-block:: tcl

   set_propagated_clock [all_clocks]
   set_timing_derate -early -cell_delay 1.0 [get_cells u_etr]
   set_timing_derate -late  -cell_delay 1.0 [get_cells u_etr]

The reset ports have a setup arc on ``core_clk`` or ``link_clk`` in the
model, while the block bounds them by a maximum delay. The chip times them
by its own bound from the reset source.

8.3 Netlist, parasitics and constraints
---------------------------------------

For timing with the block flat in the chip, the netlist, the SPEF of the
corner and the constraints of the mode are read together, as the
read-back does. The constraints are those of sign-off with its mode
settings applied (``scan_en`` and ``scan_mode`` held by case analysis) and
the budgets' reference register written out, and they name the block's
own ports and pins. Their exceptions are explained in the project's
constraints of each mode. Read with the netlist and SPEF, they must give
sign-off's worst setup and hold slack within 5 ps in both modes at every
corner. The read-back makes this comparison when a sign-off report of the
same database is present, and its summary says so when none is.

8.4 Scan description
--------------------

The scan description gives the shift clocks, the held inputs, and each
chain's ports, clock, length and registers from ``scan_in`` to
``scan_out``, with the output pin of each register and whether it holds the
bit shifted in or its complement. It is written from the database, and its
registers are checked against the netlist.


8.5 Spare cells and metal-only changes
--------------------------------------

The block holds 75 groups of spare cells for a logic fix after tape-out,
laid out as the specification's section on spare cells gives them. Each
group has an inverter, a buffer, NAND2, NOR2, AND-OR, OR-AND-invert, XOR2,
XNOR2 and MUX2 gates, a scan flip-flop with reset and a clock gate, whose
inputs are tied low by four tie cells of the group. The spare list gives
each cell with its place and ties, and its entries are checked against the
netlist view.

A metal-only change takes the spares nearest to the logic it mends. On the
routed database, each spare input that the change uses is disconnected
from its tie net and connected to its new driver, and the spare output to
its new loads. The wires of every net whose pins changed are removed, and
an incremental global route and a detailed route connect them again in
Metal1 to Metal5, with the reserved Metal5 bands kept free. Base layers,
cells and fill stay where they are, so only the metal and via masks
change. A spare flip-flop joins no scan chain, and a change that uses one
connects its clock pin to the nearest leaf net of the tree. The changed
block must pass sign-off again, with the frozen check's base layers
compared against this release.


9 Read-back
===========

The read-back loads each view as a chip top would. OpenROAD reads the
technology and cell LEF, the abstract and the functional model at the slow
corner, links a stand-in top that instantiates the block and connects
every port, and places the block in a die with a margin of 50 µm. KLayout
measures the GDS against the abstract. OpenROAD links the netlist with
supplies against the kit's abstracts and finds every supply pin on its
rail. OpenSTA times the block from the netlist, SPEF and constraints, and
the stand-in top from the model, for each mode and corner.

The stand-in top drives every port with the budgets of section 7, moved by
the reference register's early and late arrival of section 4, and with the
drivers and loads that the block assumes. The worst slack of each port
group in the model is compared with the block's own. The read-back fails
where the model is more than 20 ps optimistic, or has no arc where the
block has a path. The differences in ``func`` are listed below (model minus
block, in ps), as the read-back of the final database writes them to its
summary.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Ports
     - Setup slow
     - Hold slow
     - Setup typ
     - Hold typ
     - Setup fast
     - Hold fast
   * - ``in_data``, ``in_valid``
     - -8
     - -8
     - -5
     - -5
     - -3
     - -3
   * - ``in_ready``
     - -100
     - -13
     - -66
     - -11
     - -45
     - -9
   * - ``out_data``, ``out_valid``
     - -98
     - -24
     - -65
     - -18
     - -45
     - -13
   * - ``out_ready``
     - -8
     - -8
     - -5
     - -5
     - -3
     - -3
   * - ``scan_in``
     - -29
     - -10
     - -17
     - -6
     - -10
     - -4
   * - ``scan_out``
     - -66
     - -20
     - -45
     - -15
     - -32
     - -11

The model reads worse than the block at every group. At the inputs, the
setup and hold pads hold the derate of the block's own input driver, which
the chip top derates again. At the outputs, the block's budgets count from
the reference register's late arrival, while the top moves them by its
early arrival, 208 ps apart for ``core_clk`` and 162 ps for ``link_clk``
at the slow corner, of which the model's
nominal clock-to-output arc gives part back (run record "Hand-off
read-back: the clock pins of the timing model"). The model is therefore
safe at every port, and the netlist with SPEF gives the exact figure where
a link port is short of slack.

The read-back does not check pin access by a router in the stand-in top,
and no LVS compares the netlist with supplies to the GDS. The abstract has
no antenna figures (section 1). The chip's sign-off covers these.
