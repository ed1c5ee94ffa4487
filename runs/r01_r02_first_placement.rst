.. =============================================================================
.. r01_r02_first_placement.rst : first placement and the choice of LANES
.. =============================================================================

==============================================
Runs r01 and r02: first placement and LANES
==============================================

1 Run r01, LANES = 4
====================

The first complete RTL (commit 0ec8b87) was synthesised at 677.9 ps and
placed at full size with all 16 banks. Placement ended at -181.9 ps WNS and
-9.47 ns TNS on ideal clocks, with 90,627 cells before the clock tree. Two
causes stood out in the synthesis estimate and the placed report.

* The core reset level reached s_axil_awready and s_axil_wready through
  logic in the register file, so a core_clk register drove a cfg_clk port
  with a 610 ps budget (-593 ps in the netlist timing).
* The walker's tone plan ran from the parity register through the table
  select, 16 range compares and the pilot count to the pilot sign register
  in one cycle, about 28 gate levels (-195 ps in the estimate).

  ::

    Path from u_walker/parity_q$_DFFE_PP_/QN to u_walker/plan_pilot_neg_q$_DFFE_PP_/D:
      starts at 62.860, arrives at 835.162, is needed at 640.071, slack -195.090

The fixes were made in the RTL: every AXI4-Lite output now comes from a
cfg_clk register with the core levels registered first (commit 094d076), and
the tone plan is two register stages (commit 10bf05a).

2 Cell count and LANES
======================

The fixed RTL was synthesised at both ends of the useful range. The counts by
unit are given below (synthesis, before scan swap and placement).

=====================  ============  ============
Unit                   LANES = 4     LANES = 2
=====================  ============  ============
Gathers (16)           13,782        14,011
Packer                 13,413        9,960
Table                  10,265        10,565
Walker                 8,605         6,562
Parser                 8,566         8,692
Crossbar               8,064         4,034
QAM mappers            4,208         2,099
Window                 3,422         1,318
Register file          2,575         2,708
Other                  5,968         5,428
Total                  78,868        65,377
=====================  ============  ============

Placement at LANES = 4 added about 10,800 cells (port buffers, repair and
the scan_en tree) to the synthesised count. Finding B1 of the design review
expects a further 10,000 to 20,000 hold and clock-tree cells, most of them at
the 3,232 SRAM inputs. The predicted placed count is then 100,000 to 110,000
at LANES = 4 and 86,000 to 96,000 at LANES = 2, so LANES = 2 lands nearest
the planned 80,000. Two lanes send an eight-stream 320 MHz symbol in about
16,000 cycles against the 20,060 of the shortest symbol, and a beat waits at
most three cycles for its last stream, which keeps the grant-to-port latency
within 11 cycles. LANES = 2 was set in commit fa65114.

3 Run r02, LANES = 2
====================

The same flow on commit fa65114 placed 73,457 cells at 63.0% utilisation
(62.0% counted as the floorplan does, cells and macros over the core), with
10.3% SLVT cells. Setup met on ideal clocks: WNS +4.2 ps, TNS 0. Two slew
violations of 2 ps remain on one gather register, for repair after the
clock tree.

==================  =========  =========
Figure              r01        r02
==================  =========  =========
LANES               4          2
Synthesised cells   79,801     65,377
Placed cells        90,627     73,457
WNS (ps)            -181.9     +4.2
TNS (ns)            -9.47      0
Utilisation (%)     63.2       63.0
SLVT share (%)      14.1       10.3
==================  =========  =========

4 Not run
=========

Neither run reached the clock tree, hold repair, global routing or the power
grid analysis. The counts of hold and tree cells above are the review's
estimate, and are checked at the first clock tree run. The latency and
throughput figures at LANES = 2 are the plan's figures until the bench and the
latency test measure them.
