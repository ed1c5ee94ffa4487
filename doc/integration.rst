.. =============================================================================
.. integration.rst : notes for placing tmap in the chip
.. =============================================================================

=========================
tmap integration notes
=========================

1 Block
=======

``tmap`` is delivered as one hard block with its GDS, LEF, Liberty timing
model, netlist, SPEF and SDC, for the base and the ECO revision. It sits
between the encoders (west) and the spatial mapper (east) of the 6 GHz radio.
The outline and the regions are derived in section 13 of the specification.
Timing figures that rest on the SRAM model are estimates, because that model
has a typical view only and no power.

1.1 Abstract
------------

The LEF abstract is the macro ``tmap`` of class BLOCK, 332.424 x 277.83 um
with its origin at the south-west corner. It holds 497 pins, the 495 signal
pins on M4 and M5 at the edges and the VDD and VSS pins on the M9 straps. The
chip routes nothing through the block on its signal layers, so the
obstructions cover those layers and leave only the monitor keep-out open
below M5. The file is 88,046 bytes (4,183 lines) for either revision.

The obstructions of each layer are listed below, as read back into the router
beside the kit's technology LEF.

==========  =========================================================  ==========
Layer       Obstruction                                                Rectangles
==========  =========================================================  ==========
M1 to M4    the whole block except the keep-out box, which runs from   2 each
            (290.264, 235.67) um to the north-east corner
M5 to M7    the whole block, the keep-out included                     1 each
M8          the block's VDD and VSS straps, 1.6 um wide, horizontal    51
M9          the block's VDD and VSS straps, the same shapes as the     61
            supply pins
==========  =========================================================  ==========

The open box is 42.16 x 42.16 um, because the 40 x 40 um keep-out of the core
is extended to the north and east edges of the die. The abstract holds no
implant, threshold-voltage, cut or device layer. The abstracts of the base
and the ECO revision are identical, since the ECO changes no pin, strap or
keep-out.

The signal pins lie inside the M4 and M5 obstructions, and the router reaches
each pin on its own layer from outside the block. The block's origin must lie
on the 48 nm track pitch of M4 and M5, which with the placement sites means
steps of 0.432 um in x and 2.16 um in y. Placed off that grid, the router
finds no access point to any pin. A test top with the abstract and the kit's
technology LEF (run r18) routed eight nets to pins on the west, east and south
edges and one net round the block with no violation. A top with cells and
straps, the mirrored orientations and the pins nearest the keep-out were not
tried.

2 Clocks
========

core_clk and cfg_clk come from one divider, and cfg_clk is core_clk divided
by two with its rising edges aligned to those of core_clk. The two clocks are
synchronous, and the block times the paths between them as single-cycle paths
at the core_clk period. The chip must therefore deliver both clocks from the
divider with matched latency, so that the clock tree inside the block sees
the same skew at its crossing registers as its own timing model assumes.
The block is timed for at most 10 ps between the arrival of the two clocks
at its pins, in either order. Both modes and the hand-off SDC add the 10 ps
to the uncertainty of every path between the clocks, for setup and for hold
(specification, section 14).

Inside the block the two trees are balanced to each other. The table below
gives each clock's insertion delay from its pin to the registers, as the
mean arrival over the registers of that clock on the extracted base layout
(own clock report, run r31). The chip's own trees must deliver both edges
aligned at the pins, so that the two insertion delays stay matched at the
crossing registers.

==========  ==========  ===========  ===========  ================
Clock       Registers   SS, 0.63 V   FF           Spread at SS
==========  ==========  ===========  ===========  ================
core_clk    15,041      403.2 ps     242.5 ps     42.6 ps
cfg_clk     687         404.5 ps     239.6 ps     7.4 ps
==========  ==========  ===========  ===========  ================

The SRAM clock pins are clocked ahead of the core_clk registers on purpose,
by 54.3 ps at SS and 32.0 ps at FF, as section 6 of the specification
states.

A port is timed against the clock of its own domain. The AXI4-Lite port is
timed against cfg_clk, so the chip's register bus driving it must run on
cfg_clk or on the same phase of the divided clock, never on core_clk. Every
other functional port is timed against core_clk. In scan shift both clocks
run at 100 MHz.

3 Resets
========

core_rst_n and cfg_rst_n are active low and asynchronous at the pins. Each
passes a two-flop synchronizer inside the block, so the chip needs no reset
synchronizer of its own. In both modes each reset pin has a zero input delay
on its own clock and a maximum delay of 400 ps to the first synchronizer
flop, counted without clock latency. Its hold check is removed, because the
synchronizer may sample the pin at any time. The hand-off SDC carries the
same constraints. The minimum low times and the behaviour of each reset alone
are given in section 2.2 of the specification.

The spatial mapper must discard a symbol that a core reset cuts off, because
it ends without m_axis_tlast. After a core reset the encoder may go on
sending. The block discards beats until the first beat of a symbol. Software
reads STATUS[1] to see the core reset and commits the table again after it.

4 Port budgets
==============

The budgets below are the external delays at the functional corner, as a
share of the port's clock period. Every input is driven by a
BUFx4_ASAP7_75t_R cell and every output drives 5 fF.

=======================================  ========  ===========  ============  =====
Ports                                    Clock     Input delay  Output delay  Edge
=======================================  ========  ===========  ============  =====
s_axis_tdata, tuser, tlast, tvalid       core_clk  240 ps       .             west
s_axis_tready                            core_clk  .            240 ps        west
sym_strobe                               core_clk  270 ps       .             west
m_axis_tdata, tuser, tlast, tvalid       core_clk  .            340 ps        east
m_axis_tready                            core_clk  340 ps       .             east
s_axil_* inputs                          cfg_clk   610 ps       .             south
s_axil_* outputs                         cfg_clk   .            610 ps        south
=======================================  ========  ===========  ============  =====

The two ready signals have no figure in the requirements. Each takes the
budget of its interface, s_axis_tready as an output and m_axis_tready as an
input. Every functional input goes to a register at the pin, and every
functional output comes from one, so the time inside the block is the period
less the external delay and the uncertainty.

5 Pins
======

Every bus stands in bit order along its edge, bit 0 at the south end of the
west and east edges and at the west end of the south edge, so that the chip
meets each bus in the order of its bits and need not cross them beside the
block. The north edge has no pins. The interfaces are placed as below, and
views/base/tmap_pins.txt gives each pin's position.

================  ======  ==========================================================  =====  =====  =============
Interface         Edge    Pins in order                                               Count  Layer  Pitch
================  ======  ==========================================================  =====  =====  =============
Coded bits        West    s_axis_tdata[0] to [63], s_axis_tuser[0] to [4],            73     M4     1.344 um
                          s_axis_tlast, s_axis_tvalid, s_axis_tready, sym_strobe
Tones             East    m_axis_tdata[0] to [255], m_axis_tuser[0] to [19],          279    M4     0.288 um
                          m_axis_tlast, m_axis_tvalid, m_axis_tready
AXI4-Lite write   South   s_axil_awaddr[0] to [11], awvalid, awready,                 56     M5     0.384 um
                          s_axil_wdata[0] to [31], wstrb[0] to [3], wvalid, wready,
                          s_axil_bresp[0] and [1], bvalid, bready
AXI4-Lite read    South   s_axil_araddr[0] to [11], arvalid, arready,                 50     M5     0.384 um
                          s_axil_rdata[0] to [31], rresp[0] and [1], rvalid, rready
Clocks, resets    South   cfg_rst_n, cfg_clk, core_clk, core_rst_n                    4      M5     0.384 um
Scan              South   scan_en, then scan_in[i] and scan_out[i] for i = 0 to 15    33     M5     0.384 um
================  ======  ==========================================================  =====  =====  =============

The west row spans y = 104.6 to 201.4 um, the east row y = 45.4 to 125.4 um
(below the keep-out), and the south row x = 118.4 to 172.9 um, in that order
from west to east. The clocks enter at x = 159.5 um (cfg_clk) and 159.9 um
(core_clk), under the hub. The derivation is given in section 13.3 of the
specification.

6 Power
=======

The block's supply pins are its M9 straps, VDD and VSS. M8 and M9 carry the
top's power, and the block routes signals on M1 to M7 only. The static IR-drop
run of the block feeds the M9 straps at the bump positions that the block
assumes (section 13.5 of the specification). The chip must place its bumps
over the block at those positions, or run the block's IR-drop analysis again
with its own. The block takes the whole 2% limit of each rail from its bumps
to its cells. The drop of the bumps, the package and the chip's own grid above
M9 must be budgeted by the chip.

7 Scan
======

The block has 16 scan chains. Chains 0 to 13 hold core_clk flops and chains
14 and 15 cfg_clk flops. scan_in[i] and scan_out[i] belong to chain i. scan_en
selects shift and is also the test enable of every clock gate. In shift both
clocks run at 100 MHz. The scan ports are on the south edge and are timed in
shift mode only, with 2 ns of the 10 ns period outside the block on each
side. scan_en is held at 0 in functional mode.

8 Keep-out
==========

The 40 x 40 um area at the north-east corner of the block holds the chip's
process and voltage monitor. The block places no cells there and routes
nothing on M1 to M4 over it, rails included. The block's M5 to M7 signals and
its M8 and M9 mesh may cross it. The chip reaches the monitor's pins on M1 to
M4 through the north or east edge of that area.

9 Revisions
===========

In the base revision a lane read always wins a bank over a waiting write, and
the encoder must pause at symbol boundaries so that the waiting writes drain
before the next strobe. The ECO revision forces waiting writes through after
three refused cycles and needs no pause. The encoder revision that goes with
each block revision is given below.

==============  ===================================  ======================
Block revision  Encoder revision                     At a symbol boundary
==============  ===================================  ======================
base            current (pauses at the boundary)     the encoder must pause
ECO             next (no pause), or current          no pause is needed
==============  ===================================  ======================

The next encoder revision must never be paired with the base revision. Both
block revisions have the same pins, macros, power grid and clock tree.

Both revisions hold the same 64 clusters of spare cells (specification,
section 13.6), so that a later fix of the block can be made in its metal
and via layers alone, with the same pins, outline and abstract. The spares
are tied off and take no clock.
