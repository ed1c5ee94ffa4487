.. =============================================================================
.. r27_r31_symbol_control.rst : symbol control mended and the clock allowance
.. =============================================================================

=====================================================================
Runs r27 to r31: symbol control mended and the clock allowance
=====================================================================

1 Change
========

Three faults of symbol control were found at the ports of release 1.1, and
the 10 ps that the integration notes allow between the arrival of the two
clocks was in no constraint.

* Dropped strobes. The drops of one hold were kept in one bit, so only the
  first consumed a symbol, and with two or more drops every later strobe
  sent an earlier symbol until a core reset.
* End of a symbol. The held strobe was taken, and STATUS[31:16] counted, at
  the walker's finish, when up to eight beats were still in the packer and
  m_axis_tready could hold them.
* Pilot restart. n and the pilot index restarted only on a strobe that found
  the symbol that loaded the commit written, so a PPDU whose first symbol
  was consumed by an underrun or a dropped strobe kept the previous PPDU's
  numbering and offset.
* Clock allowance. Neither mode gave the paths between core_clk and cfg_clk
  any term for the 10 ps.

Symbol control now counts the drops of a hold (to 255) and consumes one
symbol for each when the held strobe is taken. It ends a symbol when the
walker has finished and the port has taken the tlast beat, which the packer
flags from a register, and still releases the parity at the walker's finish.
It restarts n at the strobe that reads, consumes or drops the symbol that
loaded the commit, and when a consumed symbol finishes loading a commit, from
the discard count. Both modes add 10 ps to the uncertainty of every path
between the clocks (50 ps setup into cfg_clk, 30 ps into core_clk, 18 ps
hold both ways). Every run used eight threads.

2 Bench runs
============

Three runs were added from the specification, and each was first run on the
RTL of release 1.1 (commit c30a430), where each failed in every case.

.. code-block:: text

  FAIL  test=strobe_drops  21518 FAIL two drops behind a zero symbol: after the hold
        symbol 5: 247 of 4096 beats differ from the model, the first at tone 100
  FAIL  test=last_beat  4994 FAIL stall 0 beats before the last: STATUS symbol count
        in the stall: 0x008 reads 0x00010000, expected 0x00000000 under mask 0xffff0000
        73848 FAIL stall 4 beats before the last, held symbol late: ERROR[4] in the
        stall: 0x00c reads 0x00000010, expected 0x00000000 under mask 0x00000010
  FAIL  test=ppdu_restart  24089 MISMATCH underrun before the load: PPDU B symbol 5
        tone 105 ... stream 0: (11672, 0) expected (-11672, 0)

Stalls that start 8 or more beats before the last beat passed on that RTL,
as the fault predicts. On the mended RTL all eleven runs of the list pass
(``make bench``, commit 143fdf6 and later). The ownership model, with the
last beat as its own message and the drops counted, passes with 16,339,936
states, and its variant that consumes only the first drop of a hold finds
the expected counterexample.

3 Layouts
=========

==========  =========================================================================
Run         Outcome
==========  =========================================================================
r27         The RTL of release 1.1 with the clock allowance in both modes, to judge
            the constraint alone. Final stage setup +8.0 ps at SS and hold
            +10.2 ps at FF. Crossings (own clock report): setup +136.8 ps
            (core_clk to cfg_clk) and +20.6 ps (cfg_clk to core_clk) at SS, hold
            +40.0 and +18.0 ps at FF, with the 18 ps term seen in the path
            report. Not committed in that form.
r28         Commits bbeeef7 and 920b934, the mended symbol control. Final stage
            setup -50.0 ps (TNS -1,102 ps) at SS, hold +10.1 ps at FF.
r29         Commit db33826, the take only selecting precomputed state. Final
            stage +12.2 ps and +10.1 ps. The ECO stage ended at -24.1 ps (-10.3 ps
            at its global route) with 81 cells added.
r30         Commit 20c5814, slack kept in the base for the ECO's force. Final
            stage +12.9 ps and +10.2 ps; the ECO stage +12.9 ps at its global
            route and +3.1 ps at its end, 88 cells added and none moved.
            Sign-off's slack check alone: base +19.8 ps setup and +8.8 ps hold,
            ECO revision +16.8 ps and +8.8 ps.
r31         Commit 190776c, ``make -j 4 signoff-record THREADS=8``, both
            revisions (section 5).
==========  =========================================================================

4 Findings
==========

The first layout of the mended RTL (r28) missed setup on seven paths from
the packer's last-beat register to the pilot counter. The take, which that
register decides, stood early in a chain of three modulo-127 subtractions,
so the path held 20 gate levels after a 70 ps clock-to-output:

.. code-block:: text

   u_packer.last_taken$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)    70.21   470.56 ^
   u_symbol_ctrl._1393_/Y (AO332x2_ASAP7_75t_SL)             50.68   744.56 v
   u_symbol_ctrl._1711_/Y (NAND2x1_ASAP7_75t_SL)             12.91  1024.42 ^
                                                            -50.04   slack (VIOLATED)

Symbol control now computes the discard count, read pointer, n and pilot
index after a take from registers alone, with one modulo step and one
modulo addition, and the take selects them (r29). A table load that ends in
the cycle of a take is finished one cycle later, so the restart from the
discard count never waits on the take.

On that base the ECO stage failed (r29). Every failing path started at the
new write_force_q flop, which sits on the write stall's gated clock at
455 ps, about 50 ps after the window flops, and whose gate adds two levels
in front of the base's paths from the window valid flags:

.. code-block:: text

   u_write_stall.write_force_q$_SDFF_PP0_/CLK                         455.09 ^
   eco_request_8/Y (INVx8_ASAP7_75t_SL)                     12.85   597.10 v
   _14480_/Y (AND3x2_ASAP7_75t_SL)                          55.98   679.34 ^
   g_bank[10].u_sram._089_/Y (AO332x1_ASAP7_75t_R)         109.31   974.43 v
   g_bank[10].u_sram.u_ram/addr_in[7] (fakeram7_256x256)             975.32 v
                                                            -24.10   slack (VIOLATED)

In the base the paths from u_window.window_valid_q[0] and [1] kept only 62
to 65 ps, and the ECO stage may size only its own cells. The layout scripts
now bound those paths to the period less 100 ps during placement, clock
tree and routing repair (flow/eco_headroom.tcl); sign-off's constraints do
not carry the bound. With it the ECO stage's global route read +12.9 ps
(r30). Its final figure, +3.1 ps, is a base SRAM read from bank 6 to
crossbar lane 1 that the ECO's rerouting lengthened; sign-off's slack check
read +16.8 ps on the same layout.

5 Sign-off
==========

Run r31 is ``make -j 4 signoff-record THREADS=8`` on commit 190776c, in a
working tree whose build folder held the stages of r30, so the own checks
reused them and took 16 minutes. The whole runs took about 60 minutes
(base) and 50 minutes (ECO revision), one after the other, with a clean
clone's flow, views and pictures running beside the base run at low
priority. make took 112 minutes and ended with exit code 0. A clean clone of 190776c built with eight threads
wrote views equal to the committed ones, byte for byte.

.. code-block:: text

  base: SIGNOFF PASS tmap: 30 passed; not applicable: frozen, antenna, levels, record
  eco:  SIGNOFF PASS tmap-eco: 30 passed; not applicable: antenna, levels, faults, record

The table below gives the figures of the whole runs against those of
release 1.1 (run r26).

=============================  ===============  ===============  ===============  ===============
Figure                         Base, r26        Base, r31        ECO, r26         ECO, r31
=============================  ===============  ===============  ===============  ===============
Setup slack, func SS           +10.5 ps         +19.8 ps         +10.4 ps         +16.8 ps
Hold slack, func FF            +8.1 ps          +8.8 ps          +7.7 ps          +8.8 ps
Power at the workload, TT      95.6 mW          96.0 mW          95.7 mW          96.0 mW
Static IR drop, worst rail     0.87%            0.83%            0.87%            0.83%
Wire length                    1,057,891 um     1,044,892 um     -                1,046,558 um
Mutants, all and control       29/30, 19/20     29/30, 18/20     29/30, 19/20     29/30, 18/20
ECO cells added, moved         -                -                92, 0            88, 0
=============================  ===============  ===============  ===============  ===============

The paths between the clocks, with the 10 ps allowance, keep the slack
below in the own clock report of r31, which times the flow's extracted
parasitics with the committed constraints.

=====================  =========  ==========  ==========  ==========  ==========
Paths                  Corner     Base setup  Base hold   ECO setup   ECO hold
=====================  =========  ==========  ==========  ==========  ==========
core_clk to cfg_clk    SS         +166.3 ps   +99.0 ps    +166.1 ps   +99.3 ps
core_clk to cfg_clk    FF         +391.9 ps   +39.1 ps    +391.8 ps   +38.8 ps
cfg_clk to core_clk    SS         +19.0 ps    +72.4 ps    +19.3 ps    +72.8 ps
cfg_clk to core_clk    FF         +309.3 ps   +18.4 ps    +309.4 ps   +18.3 ps
=====================  =========  ==========  ==========  ==========  ==========

The mutants check passed in both revisions with one more survivor in the
control draw than in r26: mutant 90, the condition that clears the fresh
flag of a symbol that a strobe reads or consumes, stuck at 0. The flag is
also cleared when the parity is reserved again, so the mutant shows only
when the reader runs four symbols ahead of a first symbol of a PPDU whose
input has stopped. Two cases of ``+test=ppdu_restart`` (commit ebc2f1c)
stop that input for four underruns and for five strobes, and both fail on a
copy with the mutant planted by hand:

.. code-block:: text

  295124 FAIL four underruns in a paused symbol: PPDU B symbol 47: 4 of 4096 beats
         differ from the model, the first at tone 1104
  322624 FAIL five strobes in a paused symbol: PPDU B symbol 55: 4 of 4096 beats
         differ from the model, the first at tone 1062

Sign-off's function checks on that commit are in section 6.

6 Function checks on commit ebc2f1c
===================================

Commit ebc2f1c adds the two cases to the bench and changes nothing of the
RTL, constraints or flow, so the layouts of r31 stand for it. Sign-off's
function checks ran again on it for each revision, side by side, each with
its own output folder (``signoff run CONFIG --only
lock,design,bench,coverage,mutants,gatesim --out DIR``), and the project's
bench checks with ``make -j 3 bench-four-state bench-netlist eco-own-checks
THREADS=8``.

.. code-block:: text

  base: PASS  gatesim      22 of 22 items passed, 1802 s
        PASS  mutants      2 of 2 items passed, 1813 s
        note: survivor 13 (all): rtl/tmap_crossbar.sv:56: ...factor_q[5] stuck at 1
        note: survivor 91 (control): rtl/tmap_parser.sv:780: ... in the logic of u_parser.bcc_credit
        SIGNOFF PARTIAL tmap (not signed off): 6 passed; not run: size, equiv, ...
  eco:  PASS  gatesim      24 of 24 items passed, 1821 s
        PASS  mutants      2 of 2 items passed, 1844 s
        SIGNOFF PARTIAL tmap-eco (not signed off): 6 passed; not run: size, equiv, ...

Lock, design, bench, coverage, gatesim and mutants passed in both. Mutant
90 is now caught, so both draws catch 29 of 30 and 19 of 20, with the two
survivors of release 1.1 (13, and the BCC credit mutant, now numbered 91).
Coverage reads 99.0% of lines and 97.0% of branches on the base revision
and 98.9% and 98.3% on the ECO revision. The four-state runs and the
netlist runs of both revisions passed (11 and 12 runs each), as did the
ECO revision's reset simulation, scan shift, floorplan check, latency bench
and reports.

7 Not checked
=============

* The bench samples ERROR[4] once in each stall of ``+test=last_beat``, and
  bounds the start of the held symbol loosely (within 32 cycles of the last
  beat).
* ``+test=strobe_drops`` drops at most six strobes in one hold, 10 cycles
  apart, never in the cycle of the take or of the last beat, so neither the
  drop count nor the discard count reaches its saturation at 255.
* The ECO headroom is judged by the ECO stage's slack on this base alone.
* No whole sign-off run was made on commit ebc2f1c itself; the next was
  run r32 (runs/r32_written_mark.rst). No release run was made on this
  code. CI alone passed on commit bde973d in 1,819 s.
