.. =============================================================================
.. design_review.rst : faults found in review and their fixes
.. =============================================================================

=====================
tmap design review
=====================

1 Result
========

The specification was reviewed three times, each time against the
requirements and the documents alone. The first review, made on the plan
before any design work, worked cases through ordinary operation, through
limits, errors and mode changes, and through the budgets. The second, made
on the specification before the RTL, worked cases through the table commit,
the resets, the symbol handshakes, the strobes and the clock leaf of the ECO
count. The third covered the ECO revision's change: the forced write, the
count and the flags behind it, and the passages that depend on it in the
specification, in tmap ports and registers (the port document) and in tmap
integration notes. Each review worked concrete cases step by step,
recomputed the budgets, and reported a fault only with a failing case.

The faults of the first two reviews were fixed in the specification before
the RTL was written. The RTL of the ECO revision was fixed when the third
review was made, so its faults were fixed in the documents, which now state
what that RTL does. No requirement was eased. The test column names the
testbench run (``+test=NAME``), the model, proof or flow run that covers the
fault, or says that none does. The testbench runs are workload, sizes,
random_alloc, backpressure, resets, table, underrun, review, registers and
boundary, and the bench of the ECO revision adds no_pause.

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

4 ECO revision review
=====================

The faults of the third review are listed below. The sections named are
those of the specification.

====  ============================================  ========  ==============================================  ===================================
Case  Failing case                                  Severity  Fix                                             Covered by
====  ============================================  ========  ==============================================  ===================================
1     The forced cycle's flag                       high      The ECO's RTL was changed: a forced cycle       ``make model`` (grant_eco: the hub
      ``write_waiting_q[b]`` was not defined.                 takes every lane's request off, so every        never takes a read that its bank
      LANES = 2, a four-stream RU, lanes on banks             waiting write wins its bank and the window      did not grant), ECO revision
      0 and 1, then 2 and 3, in turn. The words of            refuses every pair from the count alone. The    ``+test=no_pause`` (every beat
      banks 0, 2 and 1 are refused in turn, so                flags decide nothing in a forced cycle, and     against the model), ECO equivalence
      cycle c+3 is forced with banks 1 and 2                  the arbiters stay as in the base. Sections 7.2  proof. The 12-cycle latency: not
      flagged. Bank 2's word was written at c+2,              and 7.3 and the port document state it. A tone  covered
      so its arbiter grants lane 0, the window                whose reads a forced cycle interrupts can take
      refuses lane 0 from the flag alone, and the             12 cycles at LANES = 2
      port document gave bank 2 to the lanes. In
      an eight-stream tone the same flag costs a
      read cycle, 12 cycles from grant to port,
      with no write on the bank
2     The port document's rule (the cycle after     medium    The port document defines a forced cycle as a   ``make model`` (grant_eco), ECO
      three consecutive cycles with a refused                 cycle in which the shared count is 3 and        revision ``+test=no_pause`` (no
      word) leaves out the clear after a forced               states that the count clears after every        full word refused in more than three
      cycle. LANES = 2, a two-stream RU, lanes on             forced cycle. Section 7.3 counts the three      cycles in a row)
      banks 0 and 1 in every cycle. Bank 0's word             refused cycles from the cycle after the last
      is written in the forced cycle c+3, and bank            forced cycle or core reset
      1's word is refused from c+3. The
      specification writes it at c+7, the port
      document at c+4
3     Base revision, LANES = 2, a one-stream        high      None in the RTL, because the case does not      latency bench (``make latency``),
      26-tone RU at tone 2022 and an eight-stream             arise. The window accepts every group of the    whose tone boundary symbol holds
      26-tone LDPC RU at tone 2048. With (2048, 0)            walker whole, so it never holds pairs of two    the two RUs
      in lane 1 beside (2047, 0), tone 2048 would             tones, and a tone's first read is in lane 0.
      reach the port 12 cycles after its first                With the two RUs the latency bench measured 11
      grant, and 10 at LANES = 4                              cycles at LANES = 2 and 9 at LANES = 4, the
                                                              same from the first accepted read (the bench's
                                                              count) and from the first grant at any bank.
                                                              The requirement is met by the count of section
                                                              9.2. Sections 9.1 and 9.2 state the condition,
                                                              and section 7.3 the forced cycles of the ECO
                                                              revision that can break it
4     The SRAM equations of section 7.2 were not    low       Section 7.2 sets read when some lane requests   ECO revision ``+test=no_pause``
      amended for the forced write. In a forced               the bank, and in the ECO revision no lane       (forced writes read back against
      cycle with lane 0 on bank 5, and bank 5's               requests in a forced cycle, so the equations    the model), ECO equivalence proof.
      word flagged and requesting, they give a                hold unchanged: the forced write gets ce = 1,   An assertion on the SRAM pins: not
      read at the lane's address, while section               we = 1 and addr = wr_addr                       covered
      7.3 gives the bank to the write
5     The chain and place of the two new count      low       Section 7.3: the flops sit on the hub leaf and  scan shift simulation of the ECO
      flops were not given, so the scan shift                 join the nearest core_clk chain, each stitched  revision through every chain, on
      simulation of the ECO revision cannot                   in just ahead of the scan flop nearest to it.   its routed netlist and chain list
      predict the length of the chain that takes              That chain grows by one per flop, and every     (``make eco-own-checks``)
      them                                                    other chain keeps its base length. The ECO
                                                              revision's run record names the chain
6     The ECO revision's throughput was not         low       Section 9.1: 1,968 words, each refused in at    ECO revision ``+test=workload``
      derived. For the symbol_cycles workload                 most three cycles, and three refused cycles     (symbol_cycles) and
      (LANES = 2, eight-stream 4x996 symbols, the             for every forced cycle allow at most 1,968      ``+test=no_pause``. Neither reaches
      next symbol at full rate) section 9.1 gave              forced cycles, so the symbol takes at most      the worst case of the bound
      about 15,900 cycles, and section 7.3 only               15,856 + 1,968 = 17,824 cycles plus the
      one cycle per forced cycle                              pipeline, within 20,060
====  ============================================  ========  ==============================================  ===================================

The fix proposed for case 1, a flag set only by a refused write, was not
taken, because it needs 16 more flops and the ECO may add only 2.

5 What was run
==============

The first two reviews were made on the documents alone. The tests and runs
in their last columns are the coverage that the project owes for each fault,
and none of them had been run when the reviews were made.

The runs below were made to answer the third review, each on a copy of the
bench in a working folder, with the RTL unchanged. Latencies are counted in
core_clk cycles with m_axis_tready high, from the grant of a tone's first
accepted read (the bench's count) to its beat. The latency bench also counts
from the first grant of any of the tone's reads at a bank.

================================  ========  ==============================================
Run                               Revision  Result
================================  ========  ==============================================
Latency bench with the two RUs    base      11 cycles at LANES = 2 and 9 at LANES = 4 by
of case 3 added                             both counts. Tone 2048 begins in lane 0, and
                                            no tone begins in another lane
Every bench run, with a monitor   base      all pass. The window never holds pairs of two
of the window bound in                      tones, and no tone takes more than 11 cycles
Every bench run of the ECO        ECO       all pass. The window holds pairs of two tones
revision, no_pause included,                in some cycles of the runs with forced cycles,
with the same monitor                       no tone begins outside lane 0, and no tone
                                            takes more than 11 cycles
Latency bench with one forced     ECO       the tone held up takes 12 cycles, and the next
cycle injected, lane 1 refused              tone begins in lane 1 and takes 12 cycles
on a flagged bank without a
write, LANES = 2
================================  ========  ==============================================

The two ECO rows ran on the ECO's first RTL patch, whose forced cycle
refused only the lanes on flagged banks. They were not repeated on the final
patch, in which a forced cycle refuses every lane. The backpressure run was
left out of the monitor's figures, because m_axis_tready is low in it. The forced cycle of the last run was driven into
the design by the simulator. No bench run of the project gave a tone above
11 cycles with m_axis_tready high.
