.. =============================================================================
.. design_review.rst : faults found in review and their fixes
.. =============================================================================

=====================
tmap design review
=====================

1 Result
========

The specification was reviewed twice before the RTL, each time against the
requirements and the plan alone. Each review worked concrete cases through
the plan and the requirements step by step, recomputed the budgets, and
reported a fault only with a failing case. Every fault below was shown with
such a case and fixed in the specification. No requirement was
eased. The test column names the testbench run (``+test=NAME``) or the flow
run that covers the fault. The testbench runs are workload, sizes,
random_alloc, backpressure, resets, table, underrun and review.

2 First review
==============

The faults of the first review are listed below.

====  ============================================  ========  ==============================================  ===================================
ID    Failing case                                  Severity  Fix                                             Covered by
====  ============================================  ========  ==============================================  ===================================
O1    One LDPC user on a 4x996 RU. Bank 0 gets      medium    The two subblocks of a half use one region,     ``+test=sizes`` (2x996 and 4x996
      tone k of subblocks 0 and 1 in turn, so a               local tone k of subblock j at slot              against the reference model)
      word packed in arrival order mixes them, and            2k + (j mod 2), 123 words
      one region per subblock needs 1,960 words
O2    Sixteen 242-tone BCC RUs, four streams.       medium    The walker sends one descriptor per tone in     ``+test=review`` (late 26-tone RU),
      About 341 pilot and null beats queue behind             tone order, spends a cycle on each tone         latency figure of ``+test=workload``
      the lanes, and a late 26-tone RU waits over             without a read, and stops when the packer is
      4,000 cycles                                            full
O3    A one-stream 26-tone RU gives beats with no   medium    A beat holds the eight streams of one tone,     ``+test=random_alloc`` (mask and
      stream field, and eight tones of one stream             m_axis_tuser gives tone index and stream mask   tone index checked on every beat)
      need eight reads of one bank, 15 cycles
L1    LANES = 2 at full rate. The lanes hold copy   medium    cfg_clk shadow for software, two core_clk       ``+test=table`` (commit at every
      0 and the parser copy 1, so no copy is ever             working copies per parity, a cfg reset clears   phase), ``+test=resets`` (cfg reset
      free for software                                       only the shadow                                 in mid-traffic)
L2    A commit during a core reset is answered      medium    Events between clocks are levels with an        ``+test=resets`` (commit in each
      and lost, a one-cycle pulse acts twice or               acknowledge, flags are sticky, writes that act  cycle of a core reset, resets at
      is missed between the clocks                            on the core wait while it is in reset           minimum length in each cycle of a
                                                                                                              transfer between the clocks)
L3    Symbol n is written 6,000 cycles after its    medium    On an underrun the lanes consume n, the         ``make model``, ``+test=underrun``
      strobe. The parity handshake then mixes n               parser discards it, and the parity is released
      with n + 2 or runs one strobe late                      without being marked written
L4    The ECO count on an idle bank's gate leaf     medium    Hub leaf with its own enable, and every gate    four-state reset simulation,
      is never clocked, and gated registers keep              enable ORed with its domain's reset             ECO revision ``+test=backpressure``
      their power-up X through the reset
L5    In the base the oldest pair always wins, so   medium    The hub computes "oldest pair refused" from     ECO revision ``+test=backpressure``,
      synthesis removes the retry path that the               the count and the registered write-waiting      ECO equivalence proof, cell count
      ECO needs in the window logic                           flags, with room for about 100 cells            of the frozen check
B1    Hold buffers at the 3,232 SRAM inputs add     medium    LANES is set from synthesis plus expected hold  first placement run (cells by unit,
      6,500 to 16,000 cells, and LANES = 6 from               and tree cells, and SRAMs are clocked 40 ps     hold repair count)
      synthesis alone lands above 91,000 placed               early
B2    SRAM power counted without the clock energy   medium    Bank clock gates enabled from request           sign-off power and IR-drop run on
      of the view, 111.5 mW, and drop of 3.0 to               registers, M8 and M9 mesh and feed points       the routed design
      3.8% against 2%                                         sized for the total
B3    A 7 x 12 product with a carry-propagate       medium    One factor per RU formed at load, carry-save    slow-corner timing of the mapper
      adder takes 660 to 760 ps against 658                   reduction in stage 4, final add in stage 5      paths in the first placement run
====  ============================================  ========  ==============================================  ===================================

The proposal to count no added SRAM power in B2 was not taken, because it
would drop the figure of the requirements.

3 Second review
===============

The faults of the second review are listed below.

====  ============================================  ========  ==============================================  ===================================
Case  Failing case                                  Severity  Fix                                             Covered by
====  ============================================  ========  ==============================================  ===================================
1     PPDU A of five symbols, then PPDU B. With a   high      The pilot offset z is part of the committed     ``+test=table`` (two PPDUs with
      counter cleared only by reset, B's first                table. The first symbol that loads a commit     different z), ``+test=review``
      symbol gets the pilots of symbol 5                      has n = 0, and every later strobe advances n,
                                                              underruns included
2     Table B is loaded into parity 0 only. A       high      The shadow is freed after its first load, and   ``+test=table`` (one-symbol PPDU
      one-symbol PPDU then leaves the shadow                  a symbol without a new commit refreshes its     then a new commit, cfg reset before
      locked and the transmitter hangs, or a cfg              copy from the newer one by version              the second parity loads)
      reset leaves tables A and B alternating
3     A core reset during user 5 of symbol n. The   high      s_axis_tuser[4] marks the first beat of a       ``+test=resets`` (core reset in
      parser then joins the tail of one encoder               symbol. After a core reset or a mismatch the    mid-user), ``+test=review``
      symbol to the head of the next, with no                 parser discards beats until that bit is set
      further flag
4     Four strobes with the encoder stalled. The    high      An 8-bit saturating count of consumed symbols   ``+test=underrun`` (four strobes
      lanes expect symbol 4, which has the parity             that the parser must still discard              before the encoder resumes),
      and sequence bit of symbol 0, so every later                                                            ``make model``
      symbol goes out four strobes late
5     m_axis_tready low for 12,000 cycles, so       medium    One strobe is held while a symbol is sent and   ``+test=backpressure``
      strobe n + 1 arrives while symbol n is still            starts the next symbol after its last beat. A
      being sent. Its outcome was not defined                 further strobe is dropped and flagged
6     The ECO count has no gate leaf in the base.   medium    A hub leaf in the base clocks WSTALL and        hub leaf check before clock-tree
      On bank 0's leaf, a write to bank 5 waits               ``write_waiting_q[16]``, which hold by their    freeze, ECO revision
      forever while bank 0 is idle                            own logic, so the ECO widens its enable         ``+test=backpressure``
====  ============================================  ========  ==============================================  ===================================

4 What was run
==============

The reviews were made on the documents alone. The tests and runs in the last
columns are the coverage that the project owes for each fault. At this
revision none of them had been run.
