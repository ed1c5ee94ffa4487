.. =============================================================================
.. verification.rst : testbench runs, coverage and mutants of tmap
.. =============================================================================

=====================
tmap verification
=====================

1 Testbench
===========

``tmap`` is verified at the top level by one self-checking testbench
(``tmap_tb``) and a bit-exact reference model (``tmap_model_pkg``), both
written from the specification, the interface description and the design
review. The design stands once as ``dut``. The testbench drives and samples
every port on the falling edge of core_clk, half a cycle from every edge that
the design uses, and cfg_clk toggles on every rising edge of core_clk. The
core_clk period comes from ``+period_ns`` and is 677.9 ps in every run.

The model turns a table and the coded bits of each user into the 4096
expected beats of a symbol. It parses the bits to streams and subblocks,
applies the BCC row-group transpose or the LDPC tone mapper, maps Gray-coded
levels with the RU's factor, and inserts pilots and nulls. It also keeps the
ownership of symbols and tables as the ports see them: commits, working
copies, the pilot number n, underruns, held and dropped strobes, and the
error flags that each load must raise. At the start of every run the model
is checked against hand-worked values (pilot polarity, a BPSK 26-tone RU, a
16-QAM 242-tone RU with two streams and a QPSK 996-tone RU).

The checks below are made in every run.

===========================================  ==========================================================
Check                                        Rule
===========================================  ==========================================================
Beats                                        Every beat equals the model's in tdata, tuser and tlast.
                                             tdata of a user that did not complete is not compared.
m_axis handshake                             tvalid never falls and the beat never changes while
                                             tready is low. tvalid is never unknown.
Core reset                                   s_axis_tready and m_axis_tvalid are low from the fourth
                                             core_clk edge of the reset until the second edge after
                                             it.
cfg reset                                    Every AXI4-Lite ready and valid is low from the fourth
                                             cfg_clk edge of the reset until the second edge after
                                             it.
AXI4-Lite                                    Every read answers OKAY. rdata and bresp stay stable
                                             while rready or bready is held low.
ERROR                                        At each checkpoint the register equals the flags that
                                             the model expects from the loads and events since the
                                             last clear.
WSTALL                                       At the end of every run it is no larger than the core
                                             cycles since the last core reset and has not fallen.
Working copy                                 In ``make bench`` and the four-state runs, the working
                                             copy that the parser reads does not change from its
                                             symbol's go to its close (section 4.4).
Watchdog                                     A run ends as failed after 400,000 core cycles for each
                                             of its tests and seeds.
===========================================  ==========================================================

The working copy check is an assertion, not a proof. It stands in
tb/tmap_copy_hold.sv and is bound into ``tmap_parser``. tb/bench.mk adds it
to the bench's files of design.json, so it acts in every run of ``make
bench`` in Verilator and of ``make bench-four-state`` in the four-state
simulator, which CI and ``make signoff`` run, and in the latency bench and
``make bcc-count``. It is not among the bench's files in design.json,
because sign-off's design check refuses a bench that reaches inside the
design ("bench/inside: 1 places where the bench reaches inside the design:
tb/tmap_copy_hold.sv:43 bind tmap_parser"), so sign-off's bench, gatesim and
mutants checks run without it. The assertion takes the parser's copy at the
go, where the parser takes the valid bits of the symbol's users, and
compares it in every cycle up to the close. A change ends the run with
``COPY HOLD FAIL``.

2 Runs
======

The runs are listed in the ``bench`` entry of design.json, and the sign-off
bench check and ``make bench`` run each of them with ``+period_ns`` added.
A run may name several tests, separated by commas, and each of them then
runs from both resets as in a run of its own (``+test=resets,registers``
and ``+test=table,boundary``). The tests and what each adds to the checks
of section 1 are given below.

================================  ===================================================================
Run                               Content
================================  ===================================================================
``+test=workload``                One 4x996 LDPC RU with eight streams at MCS 13, three symbols
                                  back to back with the bits at full rate and the output always
                                  ready. Prints ``FIGURE symbol_cycles`` and checks it against
                                  20,060.
``+test=sizes``                   Every legal pair of RU size and MCS, BCC and LDPC, one stream each,
                                  packed into as few symbols as the band allows, each with a random
                                  pilot offset.
``+test=random_alloc +seeds=L``   Four PPDUs of 1 to 16 random RUs of every size, coding, stream
                                  count and MCS, one or two symbols each, users in random order,
                                  for each seed of the list L. Each seed is run from both resets
                                  and draws what ``+seed=N`` alone draws. Seeds 1, 38, 101, 2,
                                  102 and 103 form one run.
``+test=backpressure``            Random gaps on the input and the output, then input stalls of up
                                  to 400 cycles and output stalls of up to 2,000 cycles on 2x996,
                                  996, BCC 242 and BCC 26 RUs.
``+test=resets``                  A core reset in mid-traffic with a commit pending, a commit and an
                                  ERROR clear held by a long core reset, a cfg reset in
                                  mid-traffic, both resets at their minimum length, and the core
                                  reset and the cfg reset at their minimum length in each cycle
                                  of a commit and of an ERROR clear.
``+test=table``                   Commits at every phase of a symbol, refused commits and shadow
                                  writes, a commit during a core reset, invalid entries, BCC beyond
                                  its limits, overlaps with every subblock of 2x996 and 4x996 RUs
                                  in either order, region overflow, the six bit count mismatches,
                                  a mismatch right after a core reset, and a first beat in place
                                  of a whole user.
``+test=underrun``                Underruns before and during the input, four underruns in a row,
                                  a held strobe, a dropped strobe, and a dropped strobe behind a
                                  zero symbol whose own symbol is written or still arriving. Then
                                  strobes at the written mark: the last beat is held back until
                                  the parser waits for it, and one symbol each is strobed 2 edges
                                  after that beat and from 6 edges before to the edge at which
                                  the symbol is first found written. That edge is 9 + r for a
                                  52-tone LDPC user (section 8.1 of the specification, 13 edges),
                                  and 21 edges for a 26-tone BCC user, read off the design (the
                                  specification gives no figure for BCC). Each earlier strobe
                                  must give a zero symbol.
``+test=review``                  The review cases: pilot numbering over two PPDUs, the refreshed
                                  older copy, a cfg reset before the other parity loads, realignment
                                  after a core reset in mid-user, pilot offsets 126 and 127, a
                                  commit taken by the second of two written symbols in each parity,
                                  adjacent one- and eight-stream RUs, the late small RU behind
                                  fifteen BCC RUs, a BCC user's first tone held by its credit
                                  (section 4.4), WSTALL at zero while a symbol that fills every
                                  bank is written with no read, WSTALL after a core reset and one
                                  symbol, and a strobe in the first cycle after a core reset.
``+test=registers``               Every byte strobe pattern on both words of an entry, PILOT and
                                  byte offsets, read-only and unmapped addresses, COMMIT writes that
                                  do not commit, a table written one byte at a time and then sent,
                                  the locked shadow, and slow bready and rready.
``+test=boundary``                The first beat of the next symbol at once after the last beat of
                                  a BCC or LDPC user, in place of the symbol's remaining users, and
                                  the same with 200 cycles between the beats.
``+test=strobe_drops``            Two to six strobes dropped while one is held, behind the zero
                                  symbol of an underrun with the held symbol missing or written
                                  (and then the first dropped symbol written too), and behind a
                                  data symbol. Each case starts from a core reset and checks the
                                  two symbols after the hold beat for beat, ERROR[4] and [5], and
                                  the STATUS symbol count.
``+test=last_beat``               m_axis_tready held low from 0 to 12 beats before the last beat
                                  of a symbol. STATUS counts the symbol only once its last beat
                                  is taken. A strobe held behind the symbol leaves ERROR[4] clear
                                  during the stall, sends a symbol written during the stall, and
                                  starts within 32 cycles of the last beat.
``+test=ppdu_restart``            A PPDU whose first symbol takes the commit but is consumed: by an
                                  underrun before its table load, during the load or while it is
                                  written, by a strobe dropped before or after it is written, by
                                  two or three strobes before the load, and by an underrun while
                                  its input stops for four or five more strobes. The pilots of the
                                  symbols after it count n from its strobe, with offsets 0, 33,
                                  40, 60, 91, 100, 125, 126 and 127.
================================  ===================================================================

``+test=boundary`` failed at first on the RTL (section 8) and passes since
the parser was mended.

The bench check takes twelve runs at most, and the ECO revision's bench adds
one, so the six random seeds share one run, and two runs hold two tests
each. The simulator's processes draw from one generator, so a later seed or
test of a run restarts between two edges at the cfg_clk phase of time 0,
and then draws in the same cycles as a run of its own. Seeds 1 and 38 were checked that way: printed in a scratch copy, their
draws and the cycles of each PPDU's table load were the same after one or
two earlier seeds as alone. The seeds were chosen before any of them was
run: 1 and 2 from the earlier list, 38 for the fault below, and 101 to 103,
the first beyond the 100 seeds that had been tried.

Seed 38 failed on the bench as first written. Its first symbol (one LDPC
242-tone RU at MCS 0 with one stream) has four beats, and the parser's input
queue takes all four while the table load runs, which lasts 235 cycles
(section 12 of the specification). The bench strobed 100 + 234 cycles after
the last beat, before the symbol was written, so the design answered with an
underrun and a zero symbol ("242 of 4096 beats differ from the model, the
first at tone 35"). The bench now counts its margin from the later of the
last beat and the end of a load begun at the first beat. With the earlier
margin in a scratch copy, seed 38 failed in its place in the list exactly as
alone, with the same 242 beat misses 65,682 cycles later. With the present
margin all three seeds of that run pass.

The run times below were taken with ``make bench`` on commit 2313b45, where
the eleven runs took 40.5 s together. The simulated time of each run is
given as well. The budget of design.json is 40 s a run.

==============================================  =========  ========
Run                                             Simulated  Time
==============================================  =========  ========
``test=workload``                               41 us      1.1 s
``test=sizes``                                  250 us     6.0 s
``test=random_alloc,seeds=1,38,101,2,102,103``  213 us     4.8 s
``test=backpressure``                           53 us      1.1 s
``test=resets,registers``                       187 us     3.8 s
``test=table,boundary``                         214 us     3.9 s
``test=underrun``                               159 us     3.7 s
``test=review``                                 225 us     6.1 s
``test=strobe_drops``                           108 us     3.0 s
``test=last_beat``                              98 us      2.7 s
``test=ppdu_restart``                           219 us     4.3 s
==============================================  =========  ========

The workload run gives ``FIGURE symbol_cycles 15925``, against the 20,060
cycles of the shortest symbol.

3 Coverage
==========

Coverage was measured with
``signoff run signoff/tmap.toml --only bench,coverage``. Every run passed,
and the coverage figures are given below. Coverage and the mutants of
section 4 were measured with the earlier run list, in which
``+test=random_alloc`` ran seeds 1 and 2 alone, and were not measured again
with the present list.

============  ========  ==========  ===========
Measure       Covered   Of          Result
============  ========  ==========  ===========
Lines         1,533     1,542       99.4%
Branches      611       627         97.4%
============  ========  ==========  ===========

The result reads "signoff coverage, lines 99.4%, branches 97.4%", against a
bar of 90% for each. The coverage item of that run fails only on the open row
``tmap:coverage`` in signoff/pending, which no longer covers a failure and
must be removed.

One exclusion is made in signoff/coverage.toml. It leaves out two points and
is listed below.

=============  =====================================  =========================================
Module         Point                                  Reason
=============  =====================================  =========================================
tmap_packer    last arm of the beat data select,      The walker writes an empty stream mask for
               after the data and pilot arms          every zero tone and the tone plan gives no
                                                      fourth kind, so a stream with its mask bit
                                                      set is always a data tone or a pilot.
=============  =====================================  =========================================

The points that no run reaches are listed below. They stay counted.

=================================  ======================================================
Point                              Reason
=================================  ======================================================
tmap_lane_addr, hold arms of the   The walker holds only when the window queue is full.
address stages, and tmap_walker    With LANES = 2 the window takes two pairs a cycle
hold arm                           except where two lanes meet on one bank, which costs
                                   one pair at an RU boundary. No run filled the queue,
                                   including adjacent one- and eight-stream RUs.
tmap_parser, tail beat without     A user's last row that needs a following beat, where
tlast or not yet present           that beat lacks tlast. The bit count mismatch runs do
                                   not place the missing tlast on such a beat.
tmap_symbol_ctrl, discard count    The count saturates at 255 consumed symbols, which
at 255                             takes 255 zero symbols of 4096 beats each.
tmap_symbol_ctrl, close of a       A consumed symbol is counted in the discard count
consumed symbol with a count of 0  before it closes, unless the count has saturated.
tmap_regs and tmap_table, default  The write and load state registers hold only their
arms of the state machines         named states from reset.
=================================  ======================================================

4 Mutants
=========

4.1 Result
----------

The mutants were run with ``signoff run signoff/tmap.toml --only
lock,design,bench,coverage,mutants,gatesim`` at its default draw, on the
eleven runs of section 2, on commit ebc2f1c. The check took 1,813 s beside
the ECO revision's, and its result is given below.

==========  =========  =======  =========  ===========  =========
Draw        Caught     Drawn    Result     Bar          Survivors
==========  =========  =======  =========  ===========  =========
all         29         30       96.7%      26 of 30     1
control     19         20       95.0%      14 of 20     1
==========  =========  =======  =========  ===========  =========

The check reads "29 of 30 caught (2 others proved equivalent)" and "19 of
20 caught (1 others proved equivalent)". The draw follows the sources, so
its numbers changed with the symbol-control RTL.

Mutants of earlier draws that survived their first runs are caught by the
runs below.

=========================================================  ======================  ==================================
Mutant                                                     Caught by               Test
=========================================================  ======================  ==================================
tmap_table, 2x996 subblock mask of the earlier entry       ``+test=table``         overlaps with 2x996
loses its first subblock
tmap_regs, the ERROR decode of the reset hold never        ``+test=resets``        ERROR clear held by a long core
matches                                                                            reset
tmap_symbol_ctrl, read start clears the fresh flag of      ``+test=review``        commit taken by the second of two
parity 1 instead of its own                                                        written symbols
tmap_symbol_ctrl, a take never clears the fresh flag of    ``+test=ppdu_restart``  first symbol's input stopped for
the symbol that it reads or consumes                                               four underruns or five strobes
WSTALL counter, bit 14 of the next value stuck at 1        ``+test=review``        WSTALL bound after one symbol
tmap_gather of bank 8, reset sets the filling word open    ``+test=table``         mismatch right after a core reset
=========================================================  ======================  ==================================

4.2 Survivors
-------------

The two survivors are listed below with the numbers of mutants/mutants.csv.
Sign-off's own proof of each did not finish within its time, so both stay
listed as survivors. No bench case was added for either. The state in
which mutant 13 differs occurs in every run, and no port shows it (section
4.3). The state in which mutant 91 differs is unreachable: section 4.4
proves it for every bank, under one premise on the table that is read from
the RTL, so no bench case can drive it.

======  ==========================================  ==================================================
Number  Mutant                                      Where it differs
======  ==========================================  ==================================================
13      tmap_crossbar line 56, lane 1               ``factor_q[5]`` is set in every cycle in which the
        ``factor_q[5]`` stuck at 1 on the hold      lane clock runs without an accepted read. The bit
        path of ``if (read_valid[lane])``           then passes down the mapper beside a cleared valid
                                                    bit, and the next accepted read loads the factor
                                                    again.
91      tmap_parser line 780,                       The credit would also stop a BCC tone inside a
        ``bcc_index[3:0] == 4'd0`` stuck at 1 in    word (slot not 0) while a bank of the user holds
        ``bcc_credit``                              two closed words, or one and a close in stage A.
======  ==========================================  ==================================================

4.3 Proof for mutant 13
-----------------------

Two proofs together show that mutant 13 changes no port. Both run in SBY
with the abc pdr engine on the RTL modules as written, and the mutant is a
copy of ``tmap_crossbar`` with the one change. The proofs are listed below.

========================  ====================================================  ==================
Proof                     Statement                                             Result
========================  ====================================================  ==================
``crossbar_factor.sby``   The crossbar and the mappers at LANES = 2, once as    PASS, 10 s
                          written and once with the mutant, share every input.
                          In every cycle the valid and busy bits are equal,
                          and tag, stream, I and Q are equal in every lane
                          whose valid bit is set.
``packer_valid.sby``      Two packers (DEPTH = 8, as in ``tmap``) share the     PASS, 223 s (57 s
                          descriptors, tready and the lane valid bits, and get  in the engine)
                          lane results that are equal only where the valid bit
                          is set. tvalid and tone_room are equal in every
                          cycle, and tdata, tuser and tlast in every cycle
                          with tvalid.
========================  ====================================================  ==================

Each proof starts in reset and leaves every other input free. One
assumption is made. In the first proof both lanes run on one free-running
clock instead of their gated lane clocks. Every register of the crossbar
and mapper lane is on its lane clock and both copies share that clock, so a
cycle with the gate closed changes neither copy, and the outputs of both are
registers that hold over it. The lane busy bits are the only other outputs
of the lanes, and they open the lane clock gates, so equal busy bits keep
the gating equal. Each harness was seen to fail on a visible change. With
``factor_q[5]`` also forced on accepted reads the first proof fails at step
6, and with I left free under a set valid bit the second fails at step 3.

4.4 Mutant 91
-------------

The credit stops a BCC tone only where a bank of the user is full. Tones of
one user fill their banks in step and in slot order from slot 0 of the
region, and the first tone of a word passes only when no bank of the user
is full. Until that word closes, its banks get no other close, because one
user is parsed at a time, an abort restarts the transpose at slot 0 and a
symbol closes only when every word is written. A bank of the user can
therefore be full only before the first tone of a word, where both versions
stop the tone. The mutant is thus equivalent, and it differs from the RTL
only in states that no input reaches.

Sign-off's own proof did not finish, and neither did the three attempts
below on ``tmap_parser`` with the 16 gathers. Each checks that no BCC tone with slot not
0 is pending while a bank of its user is full, with grants only to
requesting gathers and table entries that pass the table's checks (MCS up to
13, BCC only up to 242 tones, four streams and MCS 9).

=====================================================  =========================================
Attempt                                                Outcome
=====================================================  =========================================
abc pdr, parser and gathers as written                 no answer after 18 min, stopped
abc pdr, with the word count of each bank and the      no answer after 47 min, stopped
open word of each gather as further assertions
transpose cut out: index counts emitted tones, the     bounded check to depth 16 passes,
pending count grows only on a row write, and no tone   k-induction at depth 16 fails on an
is pending past the user's last tone                   unreachable start state (LDPC words),
                                                       abc pdr no answer after 50 min
=====================================================  =========================================

The proof below completes the argument. It has two parts, each run in SBY
on the RTL modules as written, and two premises that the parts take as
given. The first premise is checked over every case that it covers, and the
second is read from the RTL and not proved.

Part 1, the word credit of one bank against its gather
(tests/formal/credit_bank.sv and credit_bank.sby). The harness copies the
word credit of ``tmap_parser`` for one bank (the stage A and B registers,
``outstanding``, ``bank_open``, ``bank_full`` and ``written_q``) and feeds
``tmap_gather`` as written. The tones come from a free source that keeps
only the order of part 2: each tone has the slot after the last tone of the
bank, or slot 0 after a close, a flush of every word, an abort or a core
reset, and a tone at slot 0 is sent only when the bank is not full. The
last tone of a word, aborts, flushes, grants (so the ECO revision's forced
writes are included) and the core reset are free. The gather runs on a free
clock, and a further assertion holds that a closed gate would change none
of its control registers. Part 1 asserts that no bank is full while its
word is open, and the gather's guarantee that part 2 takes: a word comes
back (``written_q``) only while the credit counts it (``outstanding`` not 0).

Part 2, the parser's tone order at each bank (tests/formal/credit_parser.sv
and credit_parser.sby). The harness runs ``tmap_parser`` as written, with
the gathers replaced by a free ``word_written`` under the gather's
guarantee, and the BCC transpose replaced by a stand-in that keeps the
index and the pending count of ``tmap_parser_bcc`` and makes the number of
tones completed on each row write free, up to the block. A monitor keeps
the next slot of one bank as part 1's source keeps it. For that bank, part 2
asserts that every tone reaching it has the monitor's slot, that a tone at
slot 0 reaches it only when it is not full, and mutant 91's condition: a
pending BCC tone with slot not 0 finds the bank not full wherever the BCC
credit reads it. The other banks' counts are free, so their credits may
hold a tone in any cycle. Each of 16 tasks proves one bank by k-induction
at depth 6. The induction needs invariants, which are asserted and proved
with the rest: the configured user passed the table's checks, the row
sequence agrees with the row register, the bank's next slot follows from
the row sequence (LDPC) or the BCC index, and the bank's count is at most 1
while its word is open.

The parts close on each other. Part 2 takes the gather's guarantee, which
part 1 proves for every source that keeps part 1's order, and part 2 proves
that the parser keeps that order. The guarantee in a cycle depends only on
tones sent in earlier cycles, since ``written_q`` and ``outstanding`` are
registers, and the order in a cycle depends only on the guarantee up to
that cycle. By induction over the cycles both hold in ``tmap``.

The premises are these.

* The transpose's count. For every BCC user that is neither aborted nor
  dropped, no tone is pending past the user's last tone, and once the
  user's last row is written and every pending tone is sent, the index is
  one past the last tone. The transpose's state moves only on a row write,
  from the block, the bits and the columns, and the parser's rows for a
  user follow from the RU size and the MCS, so the count is one number for
  each pair. ``make bcc-count`` binds tests/formal/bcc_count.sv into the
  parser in the bench's ``+test=sizes``, which plays every legal pair, and
  fails unless every one of the 40 BCC pairs ran to its end with the count
  right. On a copy of the RTL whose transpose completes one tone too few in
  each full row, ``make bcc-count-selftest`` sees the check fail ("BCC
  COUNT ERROR size 3 MCS 8: 180 tones sent for 234" is the first of its
  errors).
* The table. Every valid entry of a working copy passed the table's checks
  (MCS up to 13, inside the band, no 2x996 RU across both halves, BCC only
  up to 242 tones, four streams and MCS 9), and the entry that the parser
  reads at a user's setup is valid. This needs the copy in use not to be
  loaded while its symbol is parsed, since a load first copies the shadow
  with its valid bits and clears the failing ones later. That order of
  loads and symbols is kept by ``tmap_symbol_ctrl`` and ``tmap_table`` and
  is not proved. It is held by the working copy assertion of section 1 in
  every run of ``make bench`` and ``make bench-four-state``, and the
  assertion was seen to fire on a copy of the RTL that loads a pending
  commit at once (section 6).

The tasks are listed below with their results and the wall-clock time of
each command (``sby -f -d DIR tests/formal/FILE.sby TASK`` from the
repository root, one at a time, in run r21).

===============================  ===============================================  ======================================
Task                             Check                                            Result
===============================  ===============================================  ======================================
``credit_bank`` ``prove``        abc pdr, no bank full while its word is open,    PASS, 1 s
                                 and a word comes back only while counted
``credit_bank`` ``bad``          smtbmc to depth 20, with the stage A close left  FAIL at step 4, as it must, 1 s
                                 out of ``bank_full``
``credit_bank`` ``bad_written``  smtbmc to depth 20, with every grant counted as  FAIL at step 2 on the guarantee, as it
                                 a written word                                   must, under 1 s
``credit_bank`` ``reach``        smtbmc cover to depth 40, a stopped first tone,  all four reached, at steps 3, 5, 6 and
                                 a closed filling word behind a waiting one, a    11, 1 s
                                 count of 2 with a write coming back, and a word
                                 open at slot 9 behind a waiting one
``credit_parser`` ``b00`` to     k-induction at depth 6, one bank each            all 16 PASS, 5 to 10 s each
``b15``
``credit_parser`` ``bad``        smtbmc to depth 40, without the transpose's      FAIL at step 35 on the slot order, as
                                 count                                            it must, 44 s
``credit_parser``                smtbmc to depth 24, without the gather's         FAIL at step 11 on the bank's count, as
``bad_written``                  guarantee                                        it must, 7 s
``credit_parser`` ``reach``      smtbmc cover to depth 40, a LDPC tone at slot    all three reached, at steps 13, 28 and
                                 3, a BCC tone at slot 0 held by a full bank,     39, 84 s
                                 and a BCC tone inside a word with one closed
                                 word in the bank
``make bcc-count``               the transpose's count in ``+test=sizes``         PASS, 40 of 40 pairs, 40 users
``make bcc-count-selftest``      the same on a transpose one tone short in each   the count fails, as it must
                                 full row
===============================  ===============================================  ======================================

The mutant was also planted by hand in a copy of the RTL
(``bcc_index[3:0] == 4'd0`` replaced by ``1'b1``). The eleven runs of
section 2 pass with it, and so do the twelve runs of the ECO revision
(section 9), as they do without it. A copy of the RTL with monitors in the
parser and the gathers ran the eleven runs and ``+test=random_alloc`` with
seeds 3 to 82, of which seed 38 fails for a reason of its own (section 11).
No BCC tone with slot not 0 was sent while a bank of its user
was full, and no BCC index passed its user's last tone. No bank of a BCC user
ever held two closed words either, so none of those runs stopped a BCC tone
on its credit.

The review run now holds a BCC tone on its credit. Its table places a
484-tone LDPC RU at tone 12 and a 26-tone BCC RU at tone 500, both MCS 0 with
one stream, and the same pair at tones 1036 and 1524, so all four users write
bank 0. The LDPC user's last word has four tones. Four symbols are played, and
each of the last two is written while the symbol before it is read, so the
LDPC user's last two words both wait for bank 0 when the first tone of the
26-tone user at tone 500 is due. Every beat is checked against the model. A
copy of the RTL with a monitor in the parser counts the cycles in which a BCC
tone at slot 0 is pending with ``bcc_credit`` low. The results of the runs
are listed below.

==========================================  =====================  ================  ===============
Copy of the RTL                             Stopped cycles         Review run        Other runs
==========================================  =====================  ================  ===============
RTL with the monitor                        4 (2 in each of the    pass              0 stopped, pass
                                            last two symbols)
``bcc_credit`` tied to 1                    none, no credit        pass              not run
==========================================  =====================  ================  ===============

The copy without the BCC credit passes the review run, so the case does not
catch a broken credit, and no input can make it do so at LANES = 2. In each
stop the LDPC user's second-last word was refused for 6 cycles and granted 4
cycles after the last LDPC tone was in stage A, and the BCC tone was pending
from the cycle after. The credit counts a word until 3 cycles after its
grant, while the gather moves its closed filling word in the cycle of the
grant, so the tone stopped for 2 cycles. A tone released at once reaches the
gather 2 cycles later, when the closed word has already moved. The missing
credit would change a beat only if the second-last word were refused for 9
cycles or more, so that the stop lasted 5 cycles. No full word was refused
for more than 7 cycles in a row in any run of section 2 or in
``+test=random_alloc`` with seeds 3 to 100 (same monitor copy), and none of
these runs but the review run stopped a BCC tone. With the strobe margin of
section 2, the monitor copy again counted 4 stopped cycles in the review
run.

A refusal of 9 cycles cannot occur in the base revision at LANES = 2. A full
word is refused only in cycles in which a lane reads its bank. Each tone
reads a bank at most once, the older pair always wins, and the walker stops
while the packer holds 8 tones, so a run of reads on one bank lasts at most
8 cycles. The ECO revision refuses a word for at most 3. A scratch copy
without the credit and with a trace at bank 0 showed the same. The credit
case was played with the next symbol's bits offered 0 to 15 cycles after the
strobe, so that the writes met the read runs at every phase. The first BCC
tone reached the gather 9 cycles after the second-last LDPC word asked for
the bank, the longest refusal was 7 cycles, and no tone reached a closed
filling word. The review case therefore exercises the credit but cannot show
its loss at the ports, and the faults check has no entry for it.

With both parts and both premises, no reachable state has a pending BCC tone
inside a word while a bank that its credit reads is full, so the mutant's
credit equals the RTL's in every reachable state and mutant 91 is
equivalent. The proof is complete but for the table premise above, which
rests on an assertion in the bench and not on a proof. Sign-off's mutants
check runs its own proof, which still does not finish, so it keeps mutant 91
as a survivor in both draws, and this document lists it as a survivor with
that reason (sections 4.2 and 11).

4.5 The ECO revision's draw
---------------------------

Sign-off's mutants check of signoff/tmap_eco.toml draws over the ECO
revision's sources, with the twelve runs of section 9. On commit ebc2f1c it
caught 29 of 30 and 19 of 20 of the control draw, and its survivors are the
base's: mutant 13 (section 4.3) and mutant 91 of the control draw (section
4.4).

One mutant of an earlier ECO draw (runs r15 and r16) inverted bank 13's
read flag in the write stall's refused term (``wr_req & bank_read``), so
that a write to a bank that no lane reads counted as refused. The bench
bounded WSTALL only from above, and no run showed it. The review run now
writes, after a core reset, a symbol that fills every bank, reads WSTALL
before the strobe and expects zero, and then checks the symbol's beats.
With that mutant put in by hand, the review run fails on both revisions
("WSTALL after writes with no read: 0x014 reads 0x0000007b, expected
0x00000000").

5 Reset simulation
==================

5.1 Sequence and checks
-----------------------

``make reset-sim`` runs ``tmap_reset_tb`` on the RTL in the simulator, once
in four states from X and once from each of two random two-state starts of
``tmap``. It passes when every run ends with RESET PASS. The bench drives
the steps below on the falling edge of core_clk.

=====================================  ===============================================================
Step                                   Stimulus
=====================================  ===============================================================
Power-up                               Both resets low from time 0 for 3 cfg_clk cycles (their
                                       minimum together), then all registers read back.
Core reset alone                       4 core_clk cycles, then the core's fields read back.
cfg reset alone                        PILOT and ENTRY 5 written first, then 3 cfg_clk cycles,
                                       then ID, STATUS[0], PILOT and the 32 entry words read back.
Long core reset                        48 core_clk cycles. STATUS is read in the reset, and a
                                       COMMIT write is offered in it and must wait for its end.
Idle                                   400 core_clk cycles with idle inputs.
=====================================  ===============================================================

While each reset is low the bench offers a transfer on every port behind
it: a first beat on s_axis with tvalid high, sym_strobe high, a PILOT write
and a STATUS read. They are withdrawn in the cycle in which the port rises.
A reset is taken to hold its domain from the third edge of its clock after
the port falls to the second edge after it rises, the two synchronizer
edges. The checks are listed below.

=====================================  ===============================================================
Check                                  Rule
=====================================  ===============================================================
Known                                  s_axis_tready, m_axis_tvalid and every AXI4-Lite ready and
                                       valid are 0 or 1 in every cycle once the first reset of their
                                       domain has taken effect, and scan_out once both have.
No transfer in reset                   While the core is held, s_axis_tready and m_axis_tvalid are
                                       0. While the cfg side is held, every AXI4-Lite ready and
                                       valid is 0.
Commit held                            From the STATUS read until two core_clk edges after the port
                                       rises, awready and wready stay 0 for the offered COMMIT, which
                                       must then be answered OKAY.
No unasked response                    bvalid and rvalid only while the bench has a write or a read
                                       open. m_axis_tvalid never rises, because no strobe reaches a
                                       core out of reset.
Reset values                           Every read equals the reset value of section 5.2 of the
                                       interface description, with no X: ID, PILOT and the entries 0
                                       after a cfg reset, STATUS[31:16] and [3:1], ERROR, WSTALL and
                                       WWAIT 0 after a core reset, STATUS[1] set in a core reset.
Payloads                               bresp, rdata, rresp and the m_axis payload known while their
                                       valid is high.
=====================================  ===============================================================

5.2 Results
-----------

The earlier simulation held both resets for 16 cycles with idle inputs and
checked only that the control outputs were known and low after release. It
passed with the cfg reset removed. The synchronizer output is X for its
first edges, so ``if (rst)`` took the else arm, and the write and read state
machines left their X state through the default arm of their case, which
sets IDLE with every ready and valid low. Nothing was asked of the design
in reset and nothing was read back, so an unreset register was not seen.
Only one random start failed, on a random value that its default arm did
not clear.

Both simulations were run on the RTL as written and on copies in which one
reset port no longer reaches its synchronizer (``.rst_n_async (1'b1)``).
Each cell below gives the verdict of the four-state start and of the two
random starts.

==================  ========================  ======================================================
RTL                 Earlier simulation        Present simulation
==================  ========================  ======================================================
as written          pass, pass, pass          pass, pass, pass (1,381 cycles, no failure)
cfg reset removed   pass, pass, FAIL          FAIL, FAIL, FAIL (250, 26 and 78 failures)
core reset removed  FAIL, pass, pass          FAIL, FAIL, FAIL (4,266, 15 and 14 failures)
==================  ========================  ======================================================

The first failure of each present run names the cause. With the cfg reset
removed, the PILOT write and STATUS read offered in the power-up reset are
taken ("s_axil_awready is 1 in the cfg reset", "s_axil_bvalid is 1 without
a write"), and PILOT then reads 0x2a. With the core reset removed,
s_axis_tready is X or 1 in the reset, STATUS[1] never reads 1, the COMMIT
is taken in the reset, and ERROR, WSTALL and STATUS[31:16] read X or their
random start values. The same results came from copies that tie the synchronized
reset of the register file, or of every core unit, to 0. A run takes about
1 s.

6 Planted faults
================

Sign-off's faults check plants each fault below in a copy of the project
and its build, and runs its command on a clean copy and on the planted one.
The patch or build step of each stands in tests/faults, whose patches open
with a line that names them as deliberate test bugs. The faults are listed
below.

========================  ============================================  ==========================================  ======================================
Fault                     Planted                                       Command                                     Line printed
========================  ============================================  ==========================================  ======================================
reset_sim_no_cfg_reset    no_cfg_reset.patch: the cfg reset port does   ``make reset-sim``                          ``FAIL  four-state start``
                          not reach its synchronizer
reset_sim_no_core_reset   no_core_reset.patch: the same for the core    ``make reset-sim``                          ``FAIL  four-state start``
                          reset
scan_shift_broken_chain   damage_layout.py break-chain: SI of the       ``make -o build/final/6_final.odb           ``scan shift FAIL: 1 of 16 chains``
                          first flop of chain 5 tied low in             scan-shift``
                          6_final.v
floorplan_macro_mirrored  damage_layout.py mirror-macro: bank 10's      ``make -o build/place/3_place.odb           ``FAIL  macro_orient``
                          SRAM turned from R0 to MX in 3_place.def      check-floorplan``
floorplan_north_pin       damage_layout.py north-pin: s_axis_tdata[0]   ``make -o build/place/3_place.odb           ``FAIL  north_edge``
                          moved to the middle of the north edge         check-floorplan``
latency_extra_stage       extra_lane_stage.patch: one more register     ``make latency``                            ``most 12 cycles from grant to port``
                          stage in every lane
floorplan_macro_to_hub    damage_layout.py mirror-macro: bank 10's      ``make -o build/place/3_place.odb           ``FAIL  macro_pairs``
                          SRAM turned from R0 to MY (FN)                check-floorplan``
floorplan_pin_order       damage_layout.py swap-pins: m_axis_tdata[3]   ``make -o build/place/3_place.odb           ``FAIL  pin_order``
                          and [4] trade places in 3_place.def           check-floorplan``
bench_load_during_parse   commit_during_parse.patch: the table takes a  ``make bench BENCH_ONLY=test=table``        ``COPY HOLD FAIL working copy 1 changed while its symbol is parsed``
                          pending commit at once, into the copy of the
                          symbol being parsed
bench_close_before_write  close_before_write.patch: a closing symbol    ``make bench BENCH_ONLY=test=underrun``     ``LDPC user, strobe 8 edges after the last beat``
                          is marked written once either its parse or
                          its tone bus and gathers have drained
========================  ============================================  ==========================================  ======================================

The layout faults name their damaged file under ``needs``, because the
copy of a large build holds files over 1 MB only where they are named. The
``-o`` option keeps make from rebuilding the odb, which the copy lacks and
which neither check reads.

Each fault was first planted by hand in a clone. Every command passed
without the fault and failed with it, with the results below.

========================  ==================================  ====================================================
Fault                     Without the fault                   With the fault
========================  ==================================  ====================================================
reset_sim_no_cfg_reset    three runs pass                     three runs FAIL
reset_sim_no_core_reset   three runs pass                     three runs FAIL
scan_shift_broken_chain   16 chains pass, 2.7 s               chain 5: 133 mismatches in 257 cycles checked
floorplan_macro_mirrored  FLOORPLAN PASS, 6.7 s               "15 macros in R0 or MY, others:
                                                              g_bank[10].u_sram.u_ram FS"
floorplan_north_pin       FLOORPLAN PASS                      pin_sides and north_edge FAIL
latency_extra_stage       11 cycles at LANES = 2, 9 at 4      12 cycles at LANES = 2, 10 at 4
floorplan_pin_order       FLOORPLAN PASS                      "495 pins planned on 3 edges, 1 out of order"
bench_load_during_parse   all 11 runs pass                    test=table stops on the assertion after 0.7 s; nine
                                                              other runs fail on beats, and the workload passes
bench_close_before_write  all 11 runs pass                    test=underrun fails on 10 symbols: strobes 8 to 12
                                                              edges after the last beat of the LDPC user and 16 to
                                                              20 after that of the BCC user send the symbol where
                                                              a zero symbol is due
========================  ==================================  ====================================================

The check itself was then run with these entries added to a copy of the
configuration, ``signoff run CONFIG --only faults``. It gave "PASS faults 6
of 6 items passed, 55 s".

A macro mirrored the other way about its own axis (bank 10's SRAM turned
from R0 to MY, pins away from the channel of its pair) first passed the
floorplan check, because it then faced an area free for 15 um, which was all
that the channel check asked. The check now also asks that each macro's pins
face a partner whose pins face back across a channel of at most 40 um
(macro_pairs). By hand on a copy of the placed DEF, the case then failed
with "FAIL  macro_pairs 14 macros face a partner", and it is the seventh
fault entry. The faults check runs every entry in the whole sign-off run.
The nine earlier entries passed in the whole runs r24, r26 and r31 (runs
table), and all ten, bench_close_before_write among them, in r32.

The pin order fault holds the floorplan check to the bit order of
specification section 13.3. CI's floorplan self-test makes the same swap in
a copy of the placed DEF and expects the failure, and the entry runs in the
whole sign-off run of release 1.1.

The eighth fault, bench_load_during_parse, was planted in a scratch copy of
the sources, where ``make bench`` gave the result in the table above. The
same copy's four-state run of ``+test=table`` reported "COPY HOLD FAIL
working copy 1 changed while its symbol is parsed" as an error as well and
failed. On the RTL as written ``make bench`` and ``make bench-four-state``
pass every run. The faults check was then run on that entry alone, in a copy
of the configuration that holds no other fault (``signoff run CONFIG --only
faults``), with the assertion bound as described in section 1. It gave "PASS
faults 1 of 1 items passed, 966 s" and "the command exited with 2 and
printed 'COPY HOLD FAIL working copy 1 changed while its symbol is parsed'".
Most of the time goes to building the bench in the clean and the planted
copy.

The fault bench_close_before_write changes one operator of the
parser's drain condition, so that a symbol is marked written when either the
parse or the tone bus and the gathers have drained. The mark then comes five
edges early in both cases of the strobes at the written mark. Only the choice
between the symbol and a zero symbol shows this at the ports, so only a
strobe between the early and the true mark can catch it, and no case before
those aimed a strobe at the mark. The fault was planted in a scratch copy of
the sources, where ``make bench`` gave the result in the table above.

The edge of the BCC case was read off a scratch run of the bench in which
every strobe of the cases expected the symbol. Strobes up to 20 edges after
the last beat of the BCC user gave zero symbols and strobes at 21 and 22 sent
it. The same run gave 13 edges for the LDPC user, as section 8.1 of the
specification predicts for its four rows in the last beat.

7 Commands
==========

The commands below repeat the figures of sections 2 to 6 and 10. Scratch
output is written outside the repository.

==========================================================================  =================================
Command                                                                     Gives
==========================================================================  =================================
``make bench BENCH_DIR=DIR``                                                every run of the list, two-state
``make bench BENCH_ONLY=test=review``                                       one run of the list, by its name
``signoff run signoff/tmap.toml --only bench,coverage --out DIR``           bench check, lines and branches
``signoff run signoff/tmap.toml --only mutants --out DIR``                  mutants and survivors
``sby -f -d DIR tests/formal/crossbar_factor.sby``                          the first proof of section 4.3
``sby -f -d DIR tests/formal/packer_valid.sby``                             the second proof of section 4.3
``sby -f -d DIR tests/formal/credit_bank.sby TASK``                         task prove, bad, bad_written or reach of 4.4
``sby -f -d DIR tests/formal/credit_parser.sby TASK``                       task b00 to b15, bad, bad_written or reach of 4.4
``make bcc-count``                                                          the transpose's count of 4.4
``make bcc-count-selftest``                                                 the same on a short transpose
``make reset-sim RESET_SIM_DIR=DIR``                                        the reset simulation
``make reset-sim RTL_FILES="..." RESET_SIM_DIR=DIR``                        the same on a faulty copy
``make latency``                                                            grant-to-port latency
``make bench-four-state BENCH_DIR=DIR``                                     every run of the list, four-state
``make bench-netlist NETLIST_BENCH_DIR=DIR``                                every run on the routed netlist
``make bench-netlist-selftest``                                             the netlist runs on a bad netlist
``signoff run signoff/tmap.toml --only faults --out DIR``                   the planted faults
``DIR/verilator/Vtmap_tb +test=boundary +period_ns=0.6779``                 the fault of section 8 alone
==========================================================================  =================================

8 Parser fault found by the bench
=================================

``+test=boundary`` failed on the RTL as first written. A first beat of the
next symbol that follows at once the last beat of a BCC user, in place of the
symbol's remaining users, is a bit count mismatch, and the symbol must be
closed as written. The user that closed must then come out whole, but its
last data tone carried the buffer's old value (26-tone BCC RU at tone 1224,
MCS 2, tone 1249). With 200 cycles between the two beats, and with an LDPC
user in the same place, the tone was correct. In the parser the first beat
aborted the symbol in the state that waits for the next user, before the BCC
transpose of the closed user had emitted its last column, and the abort
restarted the transpose. That state now takes an abort only once the row
register and the transpose are empty, and the run is in the list. In
``make bench`` the eleven runs pass with the mended parser. The figures of
sections 2 and 3 were taken before the fix and with ten runs, and those of
section 4 with the eleven runs and the mended parser.

9 ECO revision bench
====================

The ECO revision's bench is the base bench with eco/bench.patch applied
(``make eco-bench``, in a copy under build/eco/src). The patch makes the
reference model follow the ECO grant rule, at most three refused cycles of
a full word, and adds a twelfth run, ``+test=no_pause``. In that run the
encoder does not pause at symbol boundaries: four back-to-back symbols, a
one-stream LDPC 2x996 RU in half 0 read from bank 0 while the next symbol's
bits fill it at full rate, and an eight-stream 2x996 RU in half 1. Every
beat is checked against the model. The run prints ``FIGURE symbol_cycles``
and ``FIGURE write_refused_cycles``, and fails when a symbol takes more than
20,060 cycles or a full word may have been refused in more cycles in a row
than the bound. The bench never reaches inside the design, so it reads
WSTALL back to back over the register port, one sample every 8 core cycles,
and takes the longest run of sample intervals in which WSTALL rose in every
cycle. A waiting word is refused, and WSTALL rises, in every cycle until its
write, so that run is never shorter than any word's wait.

The results are listed below. Each was run in Verilator as the sign-off
command runs the bench.

==========================================  ===============  ==================  ============
Revision and model                          symbol_cycles    Longest refused     Result
                                                             run of a word
==========================================  ===============  ==================  ============
ECO RTL, model for the ECO                  12,571           3 (bound 3)         all 12 pass
Base RTL, model for the base, no bound      12,571           7                   pass
(``make eco-bench-base-no-pause``)
Base RTL, model for the ECO                 12,571           7                   FAIL, as it
                                                                                 must
==========================================  ===============  ==================  ============

The last row was run once by hand, with an earlier patch whose bound was
four, to see the check fail on a design that breaks the bound. The base's 7 refused cycles are the reason for the change:
the base rule gives no bound, and with two lanes the packer's skid buffer
paces the reads of a one-stream RU, which leaves gaps for the writes in this
table. On the ECO revision the run reaches the bound of three.

10 Four-state and netlist runs
==============================

The runs of sections 2 and 9 are also made in the four-state simulator on
the RTL and on each revision's routed netlist. ``make signoff`` runs both on
both revisions: ``make bench-four-state`` and ``make bench-netlist`` for the
base revision, and the same runs on the patched copy under build/eco/src with
the ECO revision's netlist among the ECO revision's own checks. CI runs the
base revision's four-state and netlist runs and the netlist runs' selftest.

* In the four-state runs every register and memory starts at X, and each
  run takes the seed of its place in the list.
* tests/netlist_bench.sh runs the bench on a routed netlist with the kit's
  RVT cell models, and with RVT copies under the LVT and SLVT names, at zero
  delay (the models' specify blocks off) and from X. The bench drives
  scan_en low. Every beat is checked against the model, as on the RTL.

The results below come from run r17 (``make signoff`` on a clean clone of
commit b845102, release 1.0); run r16 on commit 5cd295a, before the review
run's WSTALL case, gave the same verdicts and figures. The times are those
of the netlist runs, beside the other jobs of that run.

==========  =====  ==================  ==================  ===========================
Revision    Runs   Four-state RTL      Routed netlist      Figures, equal in both
==========  =====  ==================  ==================  ===========================
Base        11     all pass            all pass, 5 to      symbol_cycles 15,925
                                       40 s a run
ECO         12     all pass            all pass, 4 to      symbol_cycles 15,925 and,
                                       52 s a run          in no_pause, 12,571 with a
                                                           longest refused run of 3
==========  =====  ==================  ==================  ===========================

``make bench-netlist-selftest`` turns the buffer that drives
m_axis_tdata[0] into an inverter in a copy of the base netlist. The workload
run then fails on all three symbols ("4096 of 4096 beats differ from the
model, the first at tone 0"), and the target passes only on that failure.

Sign-off's gatesim check runs the bench on the synthesised and the final
netlist from three random two-state starts and from all ones, in each whole
sign-off run. The netlist runs here add the four-state start from X. Neither
has delays, so they show neither hold nor glitch behaviour of the clock
gates; timing rests on sign-off's static timing.

11 Open items
=============

The open items of verification and of the layout are listed below, with
the run that measured each. None of them is a sign-off miss, so
signoff/pending stays empty.

==========================================  ==========================================================
Item                                        State
==========================================  ==========================================================
Mutant 91                                   Equivalent by the proof of section 4.4 (run r21): all 16
                                            banks by k-induction, with the transpose's count checked
                                            for every BCC pair of RU size and MCS. One premise is not
                                            proved: the copy of the table that the parser reads is not
                                            loaded while its symbol is parsed. An assertion holds it
                                            in the project's own bench runs (section 1). Sign-off's own
                                            proof does not finish, so its mutants check lists the
                                            mutant as a survivor in both revisions' draws (commit
                                            ebc2f1c).
                                            The harnesses are tests/formal/credit_bank.sby and
                                            credit_parser.sby.
BCC credit stop                             The review run stops a BCC tone on its credit for 4 cycles,
                                            but it also passes with ``bcc_credit`` tied to 1. At
                                            LANES = 2 no input refuses a full word long enough for the
                                            missing credit to change a beat: 9 cycles are needed and a
                                            read run on one bank lasts at most 8 (section 4.4).
Netlist runs with delays                    Not run: the netlist runs are at zero delay (section 10).
Clock allowance                             Both modes add 10 ps to the uncertainty of every path
                                            between the clocks. In the own clock report of run r31
                                            the crossings keep +166.3 ps (core_clk to cfg_clk) and
                                            +19.0 ps (cfg_clk to core_clk) of setup at SS and +39.1
                                            and +18.4 ps of hold at FF on the base revision, and
                                            +166.1, +19.3, +38.8 and +18.3 ps on the ECO revision.
ECO headroom                                The base's repair keeps the paths from the two window
                                            valid flags 100 ps inside the period for the ECO's force
                                            (run r30). The bound is in the layout scripts only.
Symbol-control runs                         ERROR[4] is sampled once in each stall, and at most six
                                            strobes are dropped in one hold, so the drop and discard
                                            counts never saturate (record of runs r27 to r31, section 6).
Written mark                                The strobes at the written mark try one LDPC user (52 tones,
                                            four rows in the last beat) and one BCC user (26 tones).
                                            The BCC edge, 21, is read off the design, since the
                                            specification gives no BCC figure (section 6); the case
                                            holds the design to it rather than to a specified bound.
Abstract LEF                                Routed to only in a test top without cells or straps
                                            (run r18); the abstract now obstructs routing layers only.
==========================================  ==========================================================
