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
The chip carries one instance.


1 Clocks
========

Both clocks enter on the south edge at the centre of the strip, in the
channel between ``u_nbr1`` and ``u_nbr2``. Their requirements at the block
pins are listed below.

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
them from unrelated sources. The link ports are timed against ``link_clk``
with their budgets counted from the mean clock arrival at the block's port
registers. The block's clock insertion delay to those registers is part of
its Liberty model, so the chip top must balance the link clock of the
demultiplexer and remultiplexer against it. The budgets left outside the
block are 4.9 ns for the ``in_`` ports and 5.6 ns for the ``out_`` ports.

In ``shift`` both clocks must be driven at 25 MHz by the test controller,
because chain 7 is clocked by ``link_clk`` and the other chains by
``core_clk``. The scan ports are timed against the clock of their chain,
with 10 ns outside the block in ``shift`` and 2.0 ns in ``func``. The link
ports keep their functional budgets in ``shift``. The block assumes an
sg13g2_buf_4 driving every input and 10 fF on every output.


2 Resets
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
can still be taken or given on each link before the ports close. The words
taken are discarded inside the block, so the demultiplexer must not count
on them, and the stream restarts with the next start code after the
reset. The effect of each reset alone is given in the interface document,
section 7. A link reset alone restarts the output at a NAL unit boundary
and keeps configuration and parameter sets. A core reset alone clears them,
so the stream's parameter sets and the configuration packets must be sent
again before its slices are transcoded.

In test, ``scan_mode`` takes both reset ports straight to the flip-flops,
so the tester controls the resets directly.


3 Test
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

Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by ``link_clk``. The
macros are not in the chains. During shift ``scan_en`` also enables every
clock gate.


4 Outline, pins and layers
==========================

The block is a rectangle of 3,856 by 964 µm (3.717 mm²) with its origin
at the south-west corner. The pins are placed as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 38

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``in_data``, ``in_valid``, ``in_ready``
     - west
     - Metal3
     - 34 pins at 2.52 µm, centred on the logic band
   * - ``out_data``, ``out_valid``, ``out_ready``
     - east
     - Metal3
     - 34 pins at 2.52 µm, centred on the logic band
   * - ``core_clk``, ``link_clk``
     - south
     - Metal4
     - 19.2 µm apart, centred in the channel between ``u_nbr1`` and
       ``u_nbr2``
   * - ``core_rst_n``, ``link_rst_n``
     - south
     - Metal2
     - 9.6 µm apart, in the same channel
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - 18 pins at 4.8 µm, from 60 µm east of ``u_nbr2``
   * - VDD, VSS
     - top
     - TopMetal1
     - the grid straps

The north edge has no pins. The block routes its signals on Metal2 to
Metal5, its clocks above the leaf level on Metal4 and Metal5, and its grid
on Metal1, Metal4, Metal5 and TopMetal1. The use of each layer by the chip
over the block is listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Use by the chip over the block
   * - Metal1 to Metal4
     - none
   * - Metal5
     - the eight reserved bands only, running east to west
   * - TopMetal1
     - connection to the block's supply straps only
   * - TopMetal2
     - free

The reserved bands hold 576 of the 2,296 Metal5 tracks (0.42 µm pitch)
over the outline height, 72 tracks or 30.02 µm to a band, and hold no
shape of the block. They run over the full width of the outline, at the
heights listed below (µm above its south edge).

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


5 Power
=======

The block has one supply, VDD, and one ground, VSS, and no power domains.
Its supply pins are vertical TopMetal1 straps in VDD and VSS pairs of
2.2 µm, at a pitch of 75.6 µm across the whole block. The chip connects to
them from above, and TopMetal2 over the block is its own.

The static IR drop of the block is at most 3% of the supply on each rail,
which is 36 mV at the nominal 1.20 V. It is measured with the supply held
ideal on the TopMetal1 pins, and the block's run reports the figure. The
block is flat, so the whole 3% is spent on its own grid, and no share is
left to a lower level. At the chip the drops add, because the chip grid's
drop to the block's pins comes on top of the block's own. The chip's limit
for the drop at a cell of the block is therefore shared between the two
levels. The block's part is its measured drop, at most 3%, and the chip
grid must hold its drop at the TopMetal1 pins to the rest of the chip's
limit.


6 Hand-off views
================

The views are written by ``make handoff`` from the signed-off database,
into ``build/handoff/``. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the routed layout with the kit's SRAM macros merged
   * - LEF
     - the abstract, with the outline, the signal pins, the supply straps
       on TopMetal1 and the obstructions of the block
   * - Liberty
     - the timing model of the block at the slow and the fast corner, one
       file each, including the clock insertion delay to the port
       registers
   * - Netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - the extracted parasitics, one file from the flow's nominal
       extraction rules
   * - SDC
     - the constraints of ``func`` and ``shift`` as used for sign-off

The views are taken from the database of the ECO stage as it stands.
Until sign-off passes, they carry the open items of the sign-off run. Each
Liberty file is written in a session with only its own corner loaded. The
constraints used for it drive every input through ``sg13g2_buf_4``, so the
arcs of the timing model include that driver's delay.
