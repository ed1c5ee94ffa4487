.. =============================================================================
.. specification.rst : function, structure and floorplan of tmap
.. =============================================================================

=====================================
Dodoma-TMAP bit-to-tone mapper (tmap)
=====================================

1 Design
========

The block maps the scrambled, encoded bits of up to 16 OFDMA users to the
tones of one 320 MHz, eight-stream EHT symbol. It is one flat level, ``tmap``,
in ASAP7 at 1.475 GHz, with 16 fakeram7_256x256 SRAM macros and about 80,000
standard cells (an estimate until the first placement).

Coded bits arrive per user on a 64-bit AXI4-Stream port. The stream parser
deals each user's bits to its spatial streams, the segment parser deals them
to 80 MHz subblocks for RUs of 2x996 and 4x996 tones, and BCC bits are
transposed one row group at a time. The resulting tones are packed into full
words, one write gather per bank, and written to the tone buffer. The buffer
is 16 single-port banks, one per stream and 160 MHz half, each holding two
symbols, so one symbol is written while the one before it is read.

On the symbol strobe the walker steps through the symbol in tone order and
hands the next LANES (tone, stream) pairs that need a read to the read lanes
(LANES = 2, set from the first synthesis within the accepted range of 2 to
6). Every lane reads one 192-bit word from
any bank, selects one tone slot, maps it to a scaled 16-bit I and Q value and
passes it to the packer. The packer inserts pilots and zeros and sends one
beat per tone, holding all eight streams of that tone, on a 256-bit
AXI4-Stream port to the spatial mapper. Software writes the allocation table
over AXI4-Lite and commits it once per PPDU.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks from one divider. They are timed as one group and
never as asynchronous clocks. The clocks are listed below.

=========  ====================  ===========  ==========  ======================================
Clock      Period                Setup unc.   Hold unc.   Logic
=========  ====================  ===========  ==========  ======================================
core_clk   677.9 ps (1.475 GHz)  20 ps        8 ps        parser, gathers, arbiters, tone buffer,
                                                          walker, lanes, packer, symbol control,
                                                          working table copies
cfg_clk    1355.8 ps (core / 2)  40 ps        8 ps        AXI4-Lite slave, registers, shadow table
=========  ====================  ===========  ==========  ======================================

Every rising edge of cfg_clk coincides with a rising edge of core_clk. A path
between the domains therefore has one core_clk period at most and is timed as
an ordinary single-cycle path, without a synchronizer or an exception. Both
clock trees must reach the crossing registers with matched latency. Because a
one-cycle core pulse can fall between two cfg_clk edges, every event between
the domains is carried as a level with an acknowledge, and each side of such
a handshake is cleared by its own domain's reset. Error flags are sticky on
the cfg_clk side.

2.2 Resets
----------

Each domain has its own active-low reset, ``core_rst_n`` and ``cfg_rst_n``.
The port is sampled by a two-flop synchronizer (``tmap_reset_sync``) in its
own domain, whose output drives the synchronous reset of every flop of that
domain. No flop has an asynchronous pin. Every clock-gate enable is ORed with
its domain's reset, so gated registers take the reset as well.

The minimum low time of each reset is derived from what it must clear. Every
pipeline stage, gather and counter takes the synchronous reset directly, so
one internal cycle clears them whatever their state. An
asynchronous edge at the port can be missed by the first synchronizer edge,
which costs one cycle. The core reset must then stay asserted inside the block
for two core_clk cycles, so that at least one cfg_clk edge sees it. That edge
sets STATUS[1], and the cfg side of every handshake sees the core side low and
drops its own half. The cfg reset needs one internal cfg_clk cycle to clear
all cfg flops, and the core drops its acknowledges within the same cycle. One
further cycle of margin is added to each. The minimum lengths are given below.

=============  ===============  ===============
Reset          core_clk cycles  cfg_clk cycles
=============  ===============  ===============
core_rst_n     4                2
cfg_rst_n      6                3
both together  6                3
=============  ===============  ===============

A reset takes effect inside the block two or three cycles of its clock after
the port falls, and ends two or three cycles after the port rises. The first
cycle after a reset is the first cycle in which the synchronizer output is
low. A port may accept a transfer in that cycle.

A core reset alone clears the parser, gathers, arbiters, walker, lanes,
packer, symbol control (parity states, discard count, held strobe, symbol and
pilot counters), WSTALL, the symbol count of STATUS, the ERROR flags (they are
kept in the core, where their events happen) and both working table copies,
whose entries all become invalid. It does not touch the shadow, PILOT or a
pending commit. A commit that was pending when the core reset
began stays pending and is loaded by the first symbol after it. Software must
commit again after a core reset if no commit was pending, because the
working copies are empty. After the reset the parser discards beats until
one has s_axis_tuser[4] set, and the output starts again at tone 0 of the
next symbol.

A cfg reset alone clears the AXI4-Lite slave, the shadow table, PILOT and a
pending commit. ERROR keeps its flags. The working copies and the traffic are not affected, so
symbols go on with the newest working copy (section 12).

No port accepts a transfer while the logic behind it is in reset. Port
behaviour during each reset is listed below.

===================  ===========================  ==================================================
Port                 core reset                   cfg reset
===================  ===========================  ==================================================
s_axis_tready        0                            unchanged
sym_strobe           ignored                      unchanged
m_axis_tvalid        0, a symbol in progress      unchanged
                     ends without m_axis_tlast
s_axil_awready,      0 for writes to COMMIT and   0
s_axil_wready        ERROR, others normal
s_axil_arready       normal                       0
s_axil_bvalid,       normal                       0, a transfer in progress is lost
s_axil_rvalid
===================  ===========================  ==================================================

2.3 Modes
---------

Two modes are signed off. In ``func`` scan_en is held at 0. In ``shift``
scan_en is 1 and both clocks run at 100 MHz (10 ns). Capture uses the
functional clocks and is covered by ``func``.

3 Units
=======

The units follow the data flow from west to east. The cell counts below are
those of the first synthesis at LANES = 2 (run r02, runs/runs.rst).

===================================  ============================  ===================  ======
Unit                                 Modules                       Place                Cells
===================================  ============================  ===================  ======
Stream and segment parser, BCC       tmap_parser, tmap_parser_*    west strip            8,692
transpose, tone write bus
Write gather (16)                    tmap_gather                   channel of its bank  14,011
Bank arbiter (16)                    tmap_arbiter                  channel of its bank  (top)
Tone buffer (16)                     tmap_sram                     column pairs         macros
Walker, tone plan, lane address      tmap_walker, tmap_tone_plan,  hub                   6,562
generators                           tmap_lane_addr
Window                               tmap_window                   hub                   1,318
Read crossbar, lane word registers   tmap_crossbar                 hub                   4,034
QAM mappers                          tmap_qam                      east strip            2,099
Pilot and null insertion, packer     tmap_packer                   east strip            9,960
Symbol control                       tmap_symbol_ctrl              hub                     457
Table and registers                  tmap_table, tmap_regs         south strip          13,273
Top level, arbiters, clock gates     tmap                          channels              4,971
===================================  ============================  ===================  ======

The sum is 65,377 cells before scan. Placement adds hold buffers at the 3,232
SRAM inputs, whose view is typical-only with a 50 ps hold check at every
corner, plus hold buffers on shift paths and the clock trees, about 10,000 to
20,000 cells. LANES was therefore set from the synthesis count plus that
growth: LANES = 4 synthesises to 78,868 cells and LANES = 2 to 65,377, so two
lanes land nearest the planned 80,000 as placed. One lane with its crossbar,
mapper and share of the packer is about 6,700 cells.

4 Tone plan
===========

4.1 Tones and RUs
-----------------

The symbol has 4096 tones, t = 0 to 4095, with subcarrier k = t - 2048. The
160 MHz half of a tone is h = t[11] and its 80 MHz subblock j = t[11:10]. An
RU is given by its start tone and a size code. Sizes 26 to 484 cover ``size``
contiguous tones from the start. A 996-tone subblock spans 1001 tones from its
first tone, and offsets 498 to 502 of that span are its five DC nulls. A
2x996 RU has subblocks at start and start + 1024, and a 4x996 RU at
start + 1024 j for j = 0 to 3. The RU sizes are listed below.

====  ========  ====================  ======================  ========
Code  Size      Data tones N_SD       Pilots                  Span
====  ========  ====================  ======================  ========
0     26        24                    2                       26
1     52        48                    4                       52
2     106       102                   4                       106
3     242       234                   8                       242
4     484       468                   16                      484
5     996       980                   16                      1001
6     2x996     980 per subblock      16 per subblock         2 x 1001
7     4x996     980 per subblock      16 per subblock         4 x 1001
====  ========  ====================  ======================  ========

Tones outside every valid RU, DC nulls and guard tones are sent as zero with a
stream mask of 0. Data tones of an RU are numbered p = 0, 1, ... in tone order
after its pilots (and, for 996 and up, its nulls) are removed, separately for
each subblock of a 2x996 or 4x996 RU. Pilots are numbered m = 0, 1, ... in
tone order in the same way.

4.2 Pilot positions
-------------------

Pilot subcarriers are defined in IEEE Std 802.11ax-2021, 27.3.12.13. The
block uses one list of offsets per RU size, counted from the RU's first tone,
or from the first tone of each 1001-tone span for 996 and up. The lists below
are those of the lowest RU of each size in an 80 MHz subblock of the HE tone
plan. They are held as a constant table in ``tmap_pkg``.

=====  ================  ==========================================================
Size   RU (k, 80 MHz)    Pilot offsets from the first tone
=====  ================  ==========================================================
26     -499 to -474      5, 19
52     -499 to -448      5, 19, 31, 45
106    -499 to -394      5, 31, 73, 99
242    -500 to -259      6, 32, 74, 100, 140, 166, 208, 234
484    -500 to -17       6, 32, 74, 100, 140, 166, 208, 234,
                         248, 274, 316, 342, 382, 408, 450, 476
996    -500 to 500       32, 100, 166, 234, 274, 342, 408, 476,
                         524, 592, 658, 726, 766, 834, 900, 968
=====  ================  ==========================================================

Pilot m of data symbol n takes the pattern value Psi[(m + n) mod len(Psi)].
The patterns are listed below.

==============  ===  ==============================
Size            Len  Psi
==============  ===  ==============================
26              2    +1, -1
52, 106         4    +1, +1, +1, -1
242, 484, 996   8    +1, +1, +1, -1, -1, +1, +1, +1
==============  ===  ==============================

4.3 Known limitations of the tone plan
--------------------------------------

The pilot offsets and the patterns above were taken from secondary sources
and were not checked against the text of the standard. In the standard the
offsets depend on the RU's position. For example, the fifth 26-tone RU of an
80 MHz subblock (k = -392 to -367) has its pilots at offsets 6 and 20, not 5
and 19. The block applies one list per size at every start tone, so pilots
match the standard only where a position has the offsets of the lowest RU.
The EHT tone plan of IEEE Std 802.11be-2024 was not checked either. One
secondary source gives the inner pilots of the EHT 996-tone RU as
k = +-18, +-86, +-152, +-220 instead of +-24, +-92, +-158, +-226. RUs split
around a DC null (the central 26-tone RU of an 80 MHz subblock), multiple RUs
(MRUs) and DCM are not supported.

5 Stream and segment parser
===========================

5.1 Bit counts and parsing
--------------------------

Each user's bits for one symbol arrive contiguously, bit 0 of s_axis_tdata
first. The parser takes the user's entry from the symbol's working copy and
expects N_CBPS = N_SD x N_BPSCS x N_SS bits, where N_SD counts every subblock
of the RU. The number of bits per tone follows from the MCS as listed below.

=======  ========  =========  ===================
MCS      N_BPSCS   Mapping    s = max(1, N/2)
=======  ========  =========  ===================
0        1         BPSK       1
1, 2     2         QPSK       1
3, 4     4         16-QAM     2
5 to 7   6         64-QAM     3
8, 9     8         256-QAM    4
10, 11   10        1024-QAM   5
12, 13   12        4096-QAM   6
=======  ========  =========  ===================

The stream parser deals s bits to each stream in turn, as in the stream
parser clause of IEEE Std 802.11ax-2021. For 2x996 and 4x996 RUs the segment
parser then deals each stream's bits to the subblocks in turn, s bits at a
time. Every tone of a stream receives N_BPSCS consecutive bits of its stream
and subblock, and tone bit b_i is placed at slot bit i (b_0 is the first bit
the tone received). Unused upper slot bits are 0.

5.2 LDPC
--------

LDPC data is written in coded order. Coded tone k of a single-subblock RU is
written to slot k of the RU's region. The two subblocks of a 2x996 or 4x996
RU that lie in one half arrive interleaved, so they use one common region in
which local tone k of subblock j is at slot 2k + (j mod 2). The writes then
stay in slot order. Two 996-tone subblocks take 1,960 slots in 123 words. The
tone mapper is applied when the tone is read (section 9).

5.3 BCC row-group transpose
---------------------------

BCC is used for RUs of 242 tones or fewer, with at most four streams and
MCS 9 or lower. The interleaver parameters of the BCC interleaver clause of
IEEE Std 802.11ax-2021 are listed below.

=====  ======  =============  ======  =========================
Size   N_col   N_row          N_rot   R = N_row / N_BPSCS
=====  ======  =============  ======  =========================
26     8       3 x N_BPSCS    2       3
52     16      3 x N_BPSCS    11      3
106    17      6 x N_BPSCS    29      6
242    26      9 x N_BPSCS    58      9
=====  ======  =============  ======  =========================

The first permutation writes a stream's bits row by row into N_row rows of
N_col columns and reads them column by column. A row group g holds rows
g N_BPSCS to (g + 1) N_BPSCS - 1, which are N_BPSCS N_col consecutive input
bits, and it gives N_col tones, one per column. The parser collects one row
group and writes its tones to slots g N_col + c for c = 0 to N_col - 1, in
slot order. Interleaved tone m' = c R + g is thus held in slot g N_col + c.

The second permutation is applied by the parser before the write. Within each
tone of column c, output bit j takes the first-permutation bit
s floor(j / s) + ((j + c) mod s). This is the standard's rule
j = s floor(i / s) + (i + N_CBPSS - floor(N_col i / N_CBPSS)) mod s restated
for one tone, because floor(N_col i / N_CBPSS) is the column of bit i.

The frequency rotation for more than one stream is applied when the tone is
read. Output data tone m of stream iss (0-based) reads interleaved tone
m' = (m + J(iss) N_rot) mod N_SD, with J = 0, 2, 1, 3 for iss = 0 to 3. Its
slot is g N_col + c with c = floor(m' / R) and g = m' mod R.

6 Tone buffer
=============

Bank b = 8h + s holds stream s of half h. A word holds 16 tone slots of 12
bits in bits [191:0], slot i in bits [12i + 11:12i]. Bits [255:192] are
written as 0 and never read. The SRAM address is {parity, word[6:0]}, so
address bit 7 is the symbol parity and 128 words hold the 2,048 tones of a
half. The tone of a slot is found as below.

* The RU's region starts at word ``base`` in every half it occupies.
* Slot index q (section 5) is at word base + floor(q / 16), slot q mod 16.
* The bank is 8h + s, where h is the half of the subblock that holds the tone.

Regions are laid out when a commit is loaded. Valid entries are taken in
index order, and each gets the next free word in every half it occupies. A
region is ceil(N_SD / 16) words for sizes up to 996 and 123 words for the
common region of two 996-tone subblocks. A 4x996 RU, which cannot share the
band with another RU, has base 0 in both halves. An entry whose region would
pass word 127 of a half is made invalid, sets ERROR[6] and takes no words, so
a later entry is laid out from the same free word.

7 Write gather and bank schedule
================================

7.1 Write gather
----------------

Each bank has a gather with a filling word and a full word. Tones arrive on
the tone write bus (up to eight tones a cycle, one per stream) in slot order
and fill the word. A word is full when its last slot is filled or when its RU
region ends. The full word then raises ``wr_req`` with its address and waits
for the bank. The tone write bus is pipelined two stages to the farthest
bank. When the full word is still waiting and the filling word is complete,
the gather stops the parser, and s_axis_tready falls.

7.2 Grant rule
--------------

Every cycle the arbiter of bank b grants the bank to one read or to the
waiting write. In the base revision a read always wins over the waiting
write, and among lanes the lowest lane index (the older pair in tone order)
wins. The arbiter drives the SRAM as follows: ce = read or wr_req,
we = not read and wr_req, addr = the lowest requesting lane's address on a
read and wr_addr otherwise, wd = {64'b0, wr_data}. Here read is set when
some lane requests bank b. In the ECO revision no lane requests in a forced
cycle (section 7.3), and the arbiter is unchanged.

The grant is one cycle, from the lane request registers through the arbiter
to the SRAM pins, because a register stage there would halve the bank
throughput. No grant returns from the arbiters. The window logic in the hub
computes the same result itself: pair i is granted when it requests and no
lane j < i requests the same bank. The window advances by the number of
granted pairs at its front, up to the first refused pair. A refused pair is
requested again in the next cycle, together with every later pair of the
window, and a later pair that was granted behind a refused one is read but
dropped. After an advance, lane i holds the window's pair i, so lane 0 always
holds the oldest pair.

In the base revision the encoder must pause at symbol boundaries, because
the grant rule puts no bound on a full word's wait. A read run on one bank
can last for a whole RU (1,960 tones for one stream of a 2x996 RU), and its
full words wait for as long as the lanes keep that bank busy. WSTALL counts
the cycles in which some full word was refused its bank.

With two lanes the packer's skid buffer paces the reads of a one-stream RU
to about seven tones in 16 cycles, so the lanes leave gaps in a read run. In
the ECO bench's no_pause run on the base RTL (``make
eco-bench-base-no-pause``, four back-to-back symbols with a one-stream 2x996
RU on bank 0), the longest refused run of a full word was 7 cycles. The
base rule gives no bound, and a higher lane count or another table can make
the run longer.

7.3 ECO revision
----------------

The ECO revision lets the encoder run on across symbol boundaries. It adds
a count of consecutive cycles in which some full word was refused its bank,
from 0 to 3, shared by all 16 banks. The count sits on the hub leaf of
section 16.3 and takes the synchronous core reset. It is held as a
thermometer code in the base's registered refused flag ``refused_q`` and two
new flops of ``tmap_write_stall``, ``refused_twice_q`` and ``write_force_q``,
so that the force of a count of 3 leaves a register with no decode. The
count is loaded in every cycle as listed below, the first matching row
applying.

=====================================================  ==============
Condition in the cycle                                 Next count
=====================================================  ==============
core reset                                             0
count is 3 (forced cycle)                              0
some full word is refused its bank                     count + 1
no full word is refused                                0
=====================================================  ==============

A cycle in which the count is 3 is a forced cycle. It follows three
consecutive cycles with a refused word, counted from the cycle after the last
forced cycle or core reset, because a forced cycle always clears the count.
The count therefore never passes 3 and needs no saturation.

In a forced cycle every lane's request is taken off ahead of the arbiters,
the oldest pair's included, and the window accepts no pair. Both follow from
the count alone, which is a register, so no grant returns from the arbiters
and the hub never accepts a read that a bank did not make. The refused-word
logic of the hub leaf still reads the requests as the window holds them,
because the count clears in a forced cycle whatever it finds. The arbiters are those of
the base revision, so no bank sees a read and every bank whose gather has a
full word waiting (wr_req) writes it: the SRAM gets ce = 1, we = 1 and
addr = wr_addr. Every other bank is idle. No write is refused in a forced
cycle, and none counts in WSTALL. Every lane retries its pair in the next
cycle, with every later pair of the window, as in section 7.2, and the
window does not advance in the forced cycle.

Forced cycles are at least four cycles apart, because the count needs three
refused cycles after a forced cycle to reach 3 again. A full word is
refused in at most three consecutive cycles, because the third refused cycle
in a row brings the count to 3 and the next cycle writes every waiting word.
A pair first requested at lane i loses at most i cycles to older pairs on
its bank, plus one for each forced cycle in its wait. The oldest pair loses
only forced cycles, at most one in a row. The longest waits in refused
cycles are given below. The grant model (section 17, ``make model``) holds
every full word and the oldest pair to a bound of 3 cycles, and its variant
with a bound of two finds a full word that waits three.

=======================================  =============  =============
Wait in refused cycles                   Base revision  ECO revision
=======================================  =============  =============
Full word                                read run       3
Oldest pair (lane 0)                     0              1
Any pair, LANES = 2                      1              2
Any pair, LANES = 4                      3              5
=======================================  =============  =============

In the base revision a full word waits for as long as lanes keep reading its
bank.

A forced cycle costs the lanes one cycle. A tone whose reads are under way
spreads them over one more cycle, so at LANES = 2 an eight-stream tone can
reach its beat 12 cycles after its first grant, one above the bound of
section 9.2. Every other tone keeps that bound, because the window advances
by whole groups of pairs outside forced cycles and a tone's first read is
then in lane 0.

The leaf enable is widened with "count not zero", the OR of the two new
flops. The change adds 2 flops
and their next-state logic on the hub leaf, and in the hub one gate for each
lane that takes its request off ahead of the arbiters in a forced cycle.
The arbiters and the flags do not change. The two count flops sit on the
hub leaf, and each joins the core_clk scan chain of the scan flop nearest to
it, stitched in just ahead of that flop. That chain grows by one, and every other chain
keeps its base length. In the routed ECO revision chain 2 grows from 1,074
to 1,075 flops and chain 10 from 1,073 to 1,074 (run r15).

8 Ownership and underrun
========================

8.1 Parity states
-----------------

Symbols alternate between the two parities. Symbol control
(``tmap_symbol_ctrl``) keeps the state of each parity: free, being written,
written, or being read. Input symbols are numbered in the order of their
first beats and strobes in their order of arrival. Strobe k belongs to input
symbol k. The first symbol after a core reset has parity 0, so STATUS[2]
reads 0 if that symbol loads a commit.

* The parser may start symbol n only when the lanes have released parity
  n mod 2. It then loads that parity's working copy (section 12) and writes.
* When every valid user of the symbol has closed and every gather has written
  its words, the parity is marked written.
* A strobe for a written symbol starts the read. The symbol ends when its
  last beat has been taken at m_axis (m_axis_tvalid and m_axis_tready high).
  The parity is released earlier, when the walker has made the last read of
  the symbol.

The written mark is registered and follows the write of the symbol's last
word: a strobe sampled at the fourth rising edge after the edge that writes
that word is the first to find the symbol written. The parser loads the rows
that end in a beat one an edge, from the second edge after the edge that
takes the beat at s_axis. The tone of an LDPC user's last row reaches its
gather two edges after the edge that loads the row, and its word is written
two edges later when the bank has no read (section 7.1). When the parser
waits for the last beat of a symbol whose last user is LDPC, and the lanes
are idle, the first strobe to find the symbol written is therefore sampled
9 + r edges after the edge that takes that beat, where r rows of the user end
in the beat. No strobe sampled within nine edges of a symbol's last beat
finds it written. A BCC user's last row group passes the transpose (section
5.3) first, which makes the mark later.

8.2 Underrun
------------

A strobe taken before its symbol is written is an underrun. The lanes send a
zero symbol (4096 beats of zero with mask 0), symbol k is consumed, and
ERROR[4] is set. A completion that arrives in the same cycle as the strobe is
late. Symbol control keeps a count of consumed symbols whose input the parser
must still discard. It is 8 bits wide and saturates, is incremented for
every symbol consumed before it is written, by an underrun or a dropped
strobe, and decremented when a dropped symbol's input ends. More than 255
consumed symbols waiting for their input is outside the range of the block,
and strobes and symbols then stay mismatched until a core reset. If the
parser is writing symbol k when it underruns, it discards the rest of k. If
it has not started k, it discards the whole of k when it arrives. A dropped
symbol's parity is released without being marked written. Because the count
numbers the symbols still to be dropped, a late word of a dropped symbol is
never read as a later one, however far the lanes run ahead.

8.3 Strobe while busy
---------------------

A strobe that arrives while a symbol is being sent is held, one deep, and is
taken in the cycle after the last beat of the current symbol has been taken
at m_axis. A further strobe while one is held is dropped and sets ERROR[5],
also one that arrives while the last beat waits for m_axis_tready. Each
dropped strobe consumes one symbol like an underrun but sends nothing. The
symbols of the drops of one hold follow the held strobe's symbol in strobe
order and are all consumed in the cycle in which the held strobe is taken.
Each advances n and the pilot index (section 11), and each that is not yet
written increments the discard count, so later strobes stay matched to their
symbols within the range of section 8.2. The drops of one hold are counted
to 255.

9 Read lanes and latency
========================

9.1 Walker
----------

The walker steps through (tone, stream) pairs in tone-major, stream-minor
order. Pilots, zeros and streams that an RU does not use take no read and no
lane. The walker sends the packer one descriptor per tone in tone order
(tone index, stream mask, kind, pilot sign, scale, tag) and spends one cycle
on every tone that needs no read. It stops when the packer reports no free
entry (``tone_room``), so reads never run ahead of the beats before them.

The walker hands the window one group of pairs per cycle, the pairs of one
tone up to LANES of them, and a tone with more read streams than LANES takes
several groups in consecutive cycles. In the base revision the window
accepts every group whole, because the streams of a tone lie in different
banks. The window therefore never holds pairs of two tones, and the first
read of every tone is in lane 0. In the ECO revision a forced cycle refuses
every lane, so groups stay whole there too.

For a data pair the lane address generator gives the bank, word and slot. For
BCC the slot follows from section 5.3. For LDPC, output data tone p of a
subblock holds coded tone k = (p mod D_TM) (N_SD / D_TM) + floor(p / D_TM),
as in the LDPC tone mapper clause of IEEE Std 802.11ax-2021, with D_TM as
listed below.

=====  =====  ==============
Size   D_TM   N_SD / D_TM
=====  =====  ==============
26     1      24
52     3      16
106    6      17
242    9      26
484    12     39
996    20     49 (per subblock)
=====  =====  ==============

With eight data streams two lanes move a 320 MHz symbol of one 4x996 RU in
15,856 cycles (3,920 data tones of four read cycles and 176 tones without a
read) plus the pipeline, about 15,900 cycles against 20,060 for the shortest
symbol. In the ECO revision each forced cycle costs the lanes one cycle. The
next symbol's 1,968 words (8 streams, 2 halves, 123 words) are each refused
in at most three cycles, and every forced cycle follows three refused cycles
of its own, so such a symbol meets at most 1,968 forced cycles and takes at
most 15,856 + 1,968 = 17,824 cycles plus the pipeline, within 20,060.

The packer holds 8 tones, and about 16 cycles pass from a descriptor to its
beat, so tones pass at about 7 in 16 cycles at most, whatever LANES is. A
tone with at most LANES read streams takes one walker cycle and meets that
bound. With one stream every read of an RU also falls on one bank. A
one-stream 4x996 RU takes about 9,200 cycles at LANES = 2, within 20,060. An
eight-stream tone at LANES = 4 takes two walker cycles and reaches its beat a
cycle later, and such tones pass at about 6 in 16 cycles. The eight-stream
4x996 symbol above then takes 10,785 cycles from strobe to last beat at
LANES = 4 and at LANES = 6, although the lanes alone would need about 8,000.

9.2 Lane pipeline
-----------------

Each stage below is one core_clk cycle. Its register is loaded at the end of
the cycle.

=====  ========  ================================================================
Cycle  Stage     Work
=====  ========  ================================================================
0      grant     request registers to the arbiters, SRAM address, enable and write
1      read      SRAM read, 16-to-1 crossbar select by the registered bank, lane
                 word register (captured whatever the stall state)
2      select    slot select, tone bits register
3      map       Gray mapping of I and Q
4      scale     partial products of level and factor, reduced to carry-save form
5      transfer  wire from hub to east strip, final addition
6      insert    pilot and zero insertion, beat assembly by tag and stream
7      output    output register at the port
=====  ========  ================================================================

Each lane carries valid, tag[3:0] (tone sequence mod 16), stream[2:0],
slot[3:0], mcs[3:0] and factor[15:0] along the pipeline. The first read of
a tone is in lane 0 (section 9.1) and its later groups follow in the next
cycles, so a beat can wait up to ceil(8 / LANES) - 1 cycles for its last
stream. The latency from the grant of the first read of a tone to the first
cycle in which its beat is valid at m_axis is therefore at most
8 + ceil(8 / LANES) - 1 cycles with m_axis_tready high. A read that the
window drops (section 7.2) counts from the grant of its repeat. The bound is
11 cycles for LANES = 2, the limit, and 9 for LANES = 4. It holds for every
tone of the base revision, whose reads are never refused, whatever the
writes do. In the ECO revision a forced cycle can add one cycle to the tone
whose reads it interrupts (section 7.3).

Backpressure on m_axis_tready stops the walker. The packer's skid buffer holds
every tone in flight, so no read is lost.

10 QAM mapping and scaling
==========================

The slot's N_BPSCS bits are split into I bits b_0 to b_(N/2-1) and Q bits
b_(N/2) to b_(N-1). For BPSK, I = b_0 and Q = 0. The level of each axis is
2 gray_to_binary(bits) - (2^(N/2) - 1), with b_0 as the most significant
bit, and the BPSK level is 2 b_0 - 1. Levels fit 7-bit signed (+-63).

Each entry's factor F = (scale x KMOD + 2048) >> 12 is formed when the table
is loaded, as 16 bits unsigned. KMOD is K_mod x 2^16 to the nearest integer,
with the values listed below.

==========  ======
Mapping     KMOD
==========  ======
BPSK        65536
QPSK        46341
16-QAM      20724
64-QAM      10112
256-QAM     5026
1024-QAM    2510
4096-QAM    1254
==========  ======

The output is I = (level_I x F + 2) >>> 2 and Q = (level_Q x F + 2) >>> 2, as
16-bit signed values. The largest magnitude is 19,751 (4096-QAM, level 63,
scale 4095), so no result saturates.

11 Pilot values
===============

A pilot is sent on every stream of its RU with I = sign x 4 x scale and
Q = 0, which is the level of a BPSK tone of the same scale. The sign of pilot
m of data symbol n of a PPDU is p_((n + z) mod 127) x Psi[(m + n) mod len(Psi)].
Here p is the 127-term pilot polarity sequence of IEEE Std 802.11-2020,
17.3.5.10 (scrambler x^7 + x^4 + 1 from all ones, bit 0 gives +1 and bit 1
gives -1), z is the pilot offset of the committed table (PILOT[6:0]), and Psi
is given in section 4.2.

The symbol number n is the number of strobes, taken or dropped, since the
strobe of the first symbol that loaded the commit. That symbol has n = 0,
also when an underrun or a dropped strobe consumes it. An underrun and a
dropped strobe advance n. Software commits once per PPDU, with
z set for that PPDU.

12 Allocation table and commit
==============================

Software writes the shadow table (16 entries and PILOT) over AXI4-Lite in
cfg_clk and commits it by a write of 1 to COMMIT[0]. The shadow is then locked
and STATUS[0] is set. The core keeps two working copies, one per parity,
because the parser uses symbol n + 1's copy while the lanes still use symbol
n's.

* When the parser starts a symbol and a commit is pending, the shadow is
  loaded into that parity's working copy. The commit is then complete, the
  shadow is freed, and STATUS[0] is cleared.
* When a symbol starts without a pending commit and its parity's copy is
  older than the other, it is refreshed from the other copy. Both parities
  thus use the newest table from the second symbol after a commit on.
* Each working copy carries the version of the commit it holds.

A commit seen by the core in the cycle of the symbol start or before is loaded
by that symbol. A later commit waits for the next symbol. The core takes the
shadow in one core_clk cycle and derives base, factor and the checks from its
own copy, so a cfg reset during a load never gives a mixed table.

A load that takes a commit lasts 235 core_clk cycles from its request to its
end, whatever the table holds: three cycles for each entry's factor, 2 + e
cycles for the overlap check of entry e, two for each region and three more.
A load without a commit lasts three cycles. The load begins when the parser
opens the symbol at its first beat, and the parser writes no tone of the
symbol before the load has ended. The input queue (section 2.2 of the
interface description) can take the whole of a short symbol meanwhile. A
strobe that is to find such a symbol written must therefore allow for the
load after its first beat as well as for the parse after its last beat.

An entry is checked when a commit is loaded. A failing entry is made invalid
in the working copy and sets its ERROR flag. The checks are made in the
order listed below, each on the entries that passed the ones before it.

==========  =================================================================
ERROR bit   Condition
==========  =================================================================
0           valid entry with MCS 14 or 15, or a span (section 4.1) that passes
            tone 4095 or leaves an 80 MHz subblock, or a 2x996 RU that leaves
            its half
2           BCC with a size above 242, more than four streams or MCS above 9
1           span overlaps the span of a lower entry that is still valid after
            this check
6           region passes word 127 of a half (section 6)
==========  =================================================================

13 Floorplan
============

13.1 Outline
------------

The outline is fixed at RTL freeze from a starting utilisation of 62%,
counted as standard cells of the synthesised netlist with scan plus macros,
over the core, at an aspect ratio of 1.2 to 1. The scan share is the area
that the scan flops add over the plain flops that they replace. The figures
below come from the synthesised netlist of the frozen RTL. The outline is
set in the flow settings, and the floorplan stage repeats the derivation in
its report.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Standard cells              9,776.4 um2 (synthesised netlist)
Scan flops, added area      1,145.8 um2 (15,718 flops)
Sixteen macros              16 x 33.25 x 84 um = 44,688.0 um2
Cells and macros            55,610.2 um2
Core at 62%                 55,610.2 / 0.62 = 89,693.9 um2
Width at 1.2 : 1            sqrt(89,693.9 x 1.2) = 328.07 um, set to 328.104 um
                            (6,076 sites of 0.054 um)
Height                      328.104 / 1.2 = 273.42 um, set to 273.51 um
                            (1,013 rows of 0.27 um)
Core                        328.104 x 273.51 um = 89,739.7 um2
Utilisation                 55,610.2 / 89,739.7 = 62.0%
Macro share of the core     44,688 / 89,739.7 = 49.8%
Die                         the core and a margin of 8 rows (2.16 um) all round,
                            332.424 x 277.830 um
==========================  ==================================================

The macros take half of the core. RTL freeze was declared at the commit
that mended the parser's abort after a BCC user (c35701b). Later RTL changes
need a reason from a report, a review or a failing test, and keep this
outline.

13.2 Regions
------------

The regions follow the data flow from west to east. Three column pairs hold
the macros. Each pair has two macro columns facing a 20 um channel, so it is
33.25 + 20 + 33.25 = 86.5 um wide, and three tiers of 84 um.

=================  ===================  ===================================================
Region             Size                 Contents
=================  ===================  ===================================================
West strip         27 x 258.4 um        s_axis pins, input registers, parser, write bus root
Column pair W      86.5 x 252 um        streams 2, 4 and 6 (both halves), their gathers
                                        and arbiters
Column pair M      86.5 x 252 um        streams 0 and 1 in the south and north tiers,
                                        hub in the middle tier
Column pair E      86.5 x 252 um        streams 3, 5 and 7 (both halves), their gathers
                                        and arbiters
East strip         40 x 218.4 um        QAM mappers, packer, m_axis pins
Keep-out           40 x 40 um           north-east corner, process and voltage monitor
South strip        330 x 17 um          table, registers, reset synchronizers, clock
                                        entry, south pins
=================  ===================  ===================================================

The widths add up to 27 + 3 x 86.5 + 40 = 326.5 um, which leaves 3.5 um of
margin across the core, and the heights to 17 + 3 x 84 = 269 um, which leaves
6.4 um. Each tier of a pair holds one stream, bank s (half 0) in the west
column and bank 8 + s (half 1) in the east column, so both halves of a stream
face one channel. Streams 0 and 1 are used by every RU and take the tiers
next to the hub. Streams 2 and 3 take the middle tiers of the outer pairs, and
streams 4 to 7, used only by RUs of five or more streams, the outer tiers. The
middle tier of pair M holds no macro, which leaves exactly 16 slots and puts
the hub within about 150 um of every bank's pins.

No placement fence is set, so the regions above guide the pin and macro
plan but bind no cell. In the placed design of run r08 the read crossbar
stands at the south edge of pair M, towards the QAM mappers and the east
strip, and the table and the walker take the hub. Fences that held the hub units in the middle tier of pair M
cost 98 to 366 ps of setup at placement (run r06), because the slot select
of the QAM mappers follows the crossbar in the same cycle.

The macro pins are on one edge, on M4. The west column of a pair is placed MY
and the east column R0, so both face their channel. Macros stay in R0 or MY.
Read data from the outer pairs crosses over the macros on M5 to M7, which the
macros leave free. Gaps under 14 um beside a macro get placement blockages,
because rows there cannot hold taps.

13.3 Pins
---------

Every bus is placed in bit order along its edge, bit 0 at the south end of
the west and east edges and at the west end of the south edge, and the
control pins of each interface follow its data. The neighbours meet the buses
in that order. The LDPC and BCC encoders deliver the 64 coded bits to the
west edge bit by bit, and the spatial mapper takes the eight tones of I and Q
from the east edge in tone order, so neither has to cross bits in its own
channel beside the block. The north edge has no pins.

The pins are placed as below. Each pin is 0.084 um long and 0.024 um wide,
centred on a track of its layer.

======  ===================================================  =====  =====  =====================  ===================
Edge    Order from the start of the edge                     Count  Layer  Pitch                  Span
======  ===================================================  =====  =====  =====================  ===================
West    s_axis_tdata[0] to [63], s_axis_tuser[0] to [4],     73     M4     1.344 um (28 tracks)   y = 104.6 to
        s_axis_tlast, s_axis_tvalid, s_axis_tready,                                               201.4 um
        sym_strobe
East    m_axis_tdata[0] to [255], m_axis_tuser[0] to [19],   279    M4     0.288 um (6 tracks)    y = 45.4 to
        m_axis_tlast, m_axis_tvalid, m_axis_tready                                                125.4 um
South   AW, W, B, AR and R channels, then cfg_rst_n,         143    M5     0.384 um (8 tracks)    x = 118.4 to
        cfg_clk, core_clk, core_rst_n, scan_en and the                                            172.9 um
        16 chains
======  ===================================================  =====  =====  =====================  ===================

Each AXI4-Lite channel stands in bit order with its handshake after the
data: s_axil_awaddr, awvalid and awready, then s_axil_wdata, wstrb, wvalid
and wready, then s_axil_bresp, bvalid and bready, then the read address and
read data channels in the same form. Chain i follows as scan_in[i] beside
scan_out[i], chain 0 first.

The rows are placed as follows.

* The west row is centred at y = 153.0 um, where the pin placer put the
  coded bits in release 1.0.1 beside the input registers. Its span of 96.8 um
  keeps those registers spread over as many rows as before.
* The east row is centred at y = 85.4 um, beside the packer's output
  registers in the east strip (y = 27 to 109 um in the placed design). At 6
  tracks, five free tracks pass between neighbouring pins.
* On the south edge the clock pair straddles the middle of column pair M
  (x = 159.7 um), so that both trees start under the hub, with cfg_clk at
  159.468 um and core_clk at 159.852 um. The register bus lies west of the
  clocks, below the register file and the table in the south strip, and the
  scan pins east of them.

The pin script finds the ports by query and sorts each bus by its bit index,
and the floorplan check holds the placed design to this order.

13.4 Keep-out
-------------

The 40 x 40 um keep-out at the north-east corner of the core has a hard
placement blockage and routing blockages on M1 to M4, including the rails.
M5 to M9 may cross it.

13.5 Power grid
---------------

Signals route on M1 to M7, and M8 and M9 carry the top's power. The grid is
made as below.

======  ==========  ====================================  ==================
Layer   Direction   Use                                   Width, pitch
======  ==========  ====================================  ==================
M1, M2  horizontal  rails on every row                    0.018 um, 0.54 um
M4      horizontal  macro power pins (in the macro)       as the macro
M5      vertical    straps over cells and macros          0.12 um, 2.7 um
M6      horizontal  straps over cells and macros          0.288 um, 5.4 um
M7      vertical    straps                                0.544 um, 10.8 um
M8      horizontal  mesh                                  1.6 um, 10.8 um
M9      vertical    mesh and supply pins                  1.6 um, 10.8 um
======  ==========  ====================================  ==================

The M5 straps stand at half the M6 pitch. A row that ends at a macro's halo
is fed only through the last M5 strap before its end, and at a 5.4 um pitch a
clock buffer at such an end saw 2.32% of VSS drop in run r07.

The block's supply pins are its M9 straps, VSS centred 2.0 um and VDD 7.4 um
east of the core origin in every 10.8 um pitch. The IR-drop run feeds them at
the bump positions that the block assumes. Bumps of 16 x 16 um stand on a
32.4 um grid, three strap pitches, with VDD and VSS alternating along every row
and column, so the nearest bumps of one rail are 45.8 um apart. Columns stand
at x = 17.66 + 32.4 i um (i = 0 to 9) and rows at y = 18.36 + 32.4 j um
(j = 0 to 7) in the die, VDD where i + j is even. Each pad lies between a VSS
and a VDD strap and feeds its own rail at three points on its strap, at its
centre and 6 um north and south of it. All 80 bumps of these ten columns and
eight rows lie over the frozen die of 332.424 x 277.830 um, and no further
row or column fits on it.

The estimated power at the typical corner is 64 to 80 mW for the SRAMs
(3 mW each plus their clock energy of 1.345 pJ an edge, gated) and 40 to
80 mW for the logic, at most about 160 mW or 1.8 W/mm2. That is about 230 mA
at 0.7 V, or about 8 mA per VDD bump. The block is one level and takes the
whole limit of 2% of each rail from its bumps to its cells. The drop of the
bumps and the package belongs to the chip.

13.6 Spare cells
----------------

The base layout holds 64 clusters of spare cells, so that a fix after tapeout
can be made in metal and vias alone. Each cluster is one row segment of
4.914 um that holds the cells below, all LVT, beside its own tie cell.

=========  ==========  =========  ==================================================
Cell       A cluster   Block      Use in a fix
=========  ==========  =========  ==================================================
NAND2x1    2           128        any function, with the other two-input gates
NOR2x1     2           128        any function, with the other two-input gates
INVx1      2           128        polarity, and the select of a multiplexer
AOI21x1    1           64         a term gated or forced by one more term
OAI21x1    1           64         a term gated or forced by one more term
AOI22x1    1           64         a 2:1 multiplexer with one inverter
XOR2x1     1           64         a compare, a parity or a count bit
DFFHQNx1   1           64         one state bit
TIELOx1    1           64         ties every input of the cluster low
=========  ==========  =========  ==================================================

Most fixes after tapeout add a term to the enable, load or clear of an
existing register, which takes gates of two or three inputs, and some need
one bit of state. A cluster holds one such fix of up to ten gates and a flop,
and a larger one takes two neighbouring clusters. The library has no
multiplexer cell, so AOI22x1 and an inverter stand in for one. The x1 drive
is the smallest that the layout flow may use, because the xp sizes are on
the kit's congestion list, and it drives the few tens of um of wire to the
logic beside a cluster. LVT is the flavour of the flops and most of the
logic, and an SLVT spare would leak several times more while it waits.

Every input of a cluster, the flop's D and CLK included, is tied low by the
cluster's TIELOx1, and every output is left open. The gates rest at a
constant level, and the flop is never clocked, so it takes no clock power and
loads no tree. Its state after power-up is unknown and reaches nothing. A fix
that uses it connects CLK to the nearest leaf of its clock tree, and must
give it a defined state through a reset term in D, because DFFHQNx1 has no
reset pin. Spare flops are not scan flops and stay out of the chains, since
the scan swap runs before the spares are inserted and the stitching takes
only scan flops. A flop that a fix uses is therefore not covered by scan.

The clusters are inserted before global placement, fixed and marked
do-not-touch, so that the placer keeps other cells out of their slots and no
repair, clock tree, legalisation or routing step moves or removes them.
Candidate sites on a 5 um grid are taken in turn from the south-west corner,
and a site is kept when it lies at least the cluster pitch from every
cluster kept so far. The hub (the middle tier of column pair M, with the
grant logic, the write stall, the table and the symbol control) and the
packer (the east strip along the tone pins) are filled first at a pitch of
24 um, and the rest of the standard-cell area then at 34 um. This gives 16
clusters in the hub, 12 beside the packer and 36 in the west strip, the three
channels, the south strip and the east strip north of the packer. In the
placed design of run r23 every functional cell lies within 42.0 um of a
cluster's tie cell, measured along x plus y, and 95% within 25.8 um.

The 768 spare cells take 84.9 um2, 1.0% of the placed cells and 0.7% of the
cell area. They are not counted toward the block's size, and the layout
report and the README give placed cells as functional and spare.

14 Clock plan
=============

Both clocks enter at the south edge. The core_clk tree drives the channels,
the hub and the strips, and the cfg_clk tree the south strip. Their latency
must match at the crossing registers in the south strip and the hub, within
7 ps at either corner. Delay buffers at the cfg_clk root set the match, and
one is taken out after global routing where the cfg_clk tree has become late.

The two clocks may reach the block's pins up to 10 ps apart. Every path
between them takes that allowance as inter-clock uncertainty on top of the
capture clock's own, in both modes, for setup and for hold.

======================  ==========  ==========
Paths                   Setup       Hold
======================  ==========  ==========
core_clk to cfg_clk     50 ps       18 ps
cfg_clk to core_clk     30 ps       18 ps
======================  ==========  ==========

The SRAM clocks, which pass the bank clock gate inside ``tmap_sram``, are
clocked ahead of the channel registers to cut hold buffering at the SRAM
inputs and to give the SRAM read paths, the tightest of the block, more time.
The plan was about 40 ps. The bank gate hangs on the tree one level above the
channel registers' gate, and the layout uses the LVT gate of the same size,
which gives the lead below. The grant-to-SRAM paths keep ample setup slack
with it. The figures are those of the own clock report on run r31.

==================================  ==========  ==========
Figure                              SS          FF
==================================  ==========  ==========
SRAM clock lead on the registers    54.3 ps     32.0 ps
Setup slack, read paths from SRAM   +13.4 ps    +118.0 ps
Setup slack, paths to SRAM inputs   +35.7 ps    +266.1 ps
Hold slack at SRAM inputs           +79.3 ps    +15.4 ps
==================================  ==========  ==========

15 Timing budgets
=================

The budgets below are estimates at SS, 0.63 V, 100 C with 5% derates. The
SRAM has only a typical view, so its arcs take a 10% derate. The available
time is the period less the setup uncertainty.

===============================================================  ================
Path                                                             Estimate
===============================================================  ================
Grant loop: request register, 150 um, arbiter, 150 um back,      560 of 658 ps
window logic
Grant to SRAM address and enable (setup 55 ps)                   450 of 658 ps
SRAM clock to output (240 ps), 150 um, 16-to-1 select,           500 of 658 ps
lane word register
Tone write bus, parser to the farthest bank                      two stages
Input ports to first register                                    240 or 270 ps
                                                                 outside, register
                                                                 at the pin
Output register to port                                          340 ps outside,
                                                                 register at the pin
===============================================================  ================

Placed timing at the slow corner must come within 5% of the period before the
floorplan is frozen. Long paths are cut in the RTL, except the grant loop,
which is kept short by placement.

16 Test, clock gates and cell mix
=================================

16.1 Scan
---------

Every flop is a scan flop. Chains 0 to 13 hold core_clk flops and chains 14
and 15 cfg_clk flops, so no chain crosses a domain and no lockup latch is
needed. Chains are balanced within each domain, stitched by location after
global placement and flushed in a simulation of the project. scan_en drives
the test enable of every clock gate.

16.2 Clock gates
----------------

Every gate is a ``tmap_clock_gate`` around ICGx1_ASAP7_75t_R, and every
enable is ORed with its domain's reset. The gates are listed below.

=====================  ======  =====================================================
Gate                   Count   Enable
=====================  ======  =====================================================
SRAM clock (in         16      a lane request register holds this bank, or its
tmap_sram)                     write is waiting (taken from registers, not the grant)
Gather and arbiter     16      a tone for this bank is on the write bus, or its full
                               word is waiting
Lane pipeline          LANES   a valid pair in any stage of the lane
Hub leaf               1       any full word waiting, or any write-waiting flag
                               still set
=====================  ======  =====================================================

16.3 Hub leaf
-------------

The hub leaf clocks the WSTALL counter and the registered write-waiting flags
``write_waiting_q[16]``. These registers hold their value by their own logic
when idle, so the ECO can widen the gate's enable with "count not zero" and
add the two flops of its count on the same leaf without changing the clock
tree. The
leaf exists in the base revision and is checked before the clock tree is
frozen.

16.4 Cell mix
-------------

SLVT cells make up at most 28% of the cells. LVT is unrestricted.

17 Protocol model results
=========================

Two Murphi models check the ownership protocol and the grant cycle. Their
sizes, runs and findings are given in the protocol model report
(doc/protocol_model.rst), and ``make model`` repeats them. The decisions that
they required are part of this specification as follows.

* In the ECO revision a forced cycle takes every lane's request off, so the
  hub's refusal needs only the count. A force per bank taken from the
  gather's request lets the hub accept a read that its bank did not grant,
  which the grant model shows as a counterexample. A write is then refused
  for at most three cycles.
* Every symbol, a dropped one too, takes its parity and loads its table, so
  that the parser can find the end of the discarded input.
* Each strobe dropped while one is held consumes one symbol, in strobe
  order, in the cycle in which the held strobe starts. A symbol that is
  already written is released unread, and only a symbol not yet written
  increments the discard count.
* A symbol ends when the walker has made its last read and its last beat
  has been taken at m_axis. The parity is released at the walker's finish,
  which may come first.
* The newest working copy is named by a pointer and a both-copies-equal flag,
  not by a version counter, because a few-bit counter can alias.

The models do not hold the pilot numbering. Symbol control restarts n and
the pilot index (section 11) at the strobe of the symbol that loaded the
commit, whether that strobe reads, consumes or drops it. When the symbol is
consumed before its table load ends, the restart comes at the end of the
load, from the count of consumed symbols still to be discarded, which is
the number of strobes since its own.
