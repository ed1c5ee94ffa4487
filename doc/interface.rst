.. =============================================================================
.. interface.rst : ports, stream formats and registers of tmap
.. =============================================================================

========================
tmap ports and registers
========================

1 Ports
=======

All ports are listed below. Widths are in bits. The clock column gives the
clock against which the port is timed.

==================  =====  =====  ========  ==================================================
Port                Dir    Width  Clock     Description
==================  =====  =====  ========  ==================================================
core_clk            in     1      .         datapath clock, 677.9 ps
cfg_clk             in     1      .         control clock, 1355.8 ps, rising edges aligned
                                            with core_clk, from the same divider
core_rst_n          in     1      async     core reset, active low
cfg_rst_n           in     1      async     cfg reset, active low
s_axis_tdata        in     64     core_clk  coded bits, bit 0 first in time
s_axis_tuser        in     5      core_clk  [3:0] user (allocation entry index),
                                            [4] first beat of a symbol
s_axis_tlast        in     1      core_clk  last beat of one user's bits for this symbol
s_axis_tvalid       in     1      core_clk  beat valid
s_axis_tready       out    1      core_clk  beat accepted, registered
sym_strobe          in     1      core_clk  one-cycle pulse, send the next symbol
m_axis_tdata        out    256    core_clk  one tone, stream s in [32s+31:32s]
m_axis_tuser        out    20     core_clk  [11:0] tone index, [19:12] stream mask
m_axis_tlast        out    1      core_clk  tone 4095 of a symbol
m_axis_tvalid       out    1      core_clk  beat valid, registered
m_axis_tready       in     1      core_clk  beat taken, registered at the pin
s_axil_awaddr       in     12     cfg_clk   write byte address
s_axil_awvalid      in     1      cfg_clk   write address valid
s_axil_awready      out    1      cfg_clk   write address accepted
s_axil_wdata        in     32     cfg_clk   write data
s_axil_wstrb        in     4      cfg_clk   write byte strobes
s_axil_wvalid       in     1      cfg_clk   write data valid
s_axil_wready       out    1      cfg_clk   write data accepted
s_axil_bresp        out    2      cfg_clk   write response, OKAY (00) or SLVERR (10)
s_axil_bvalid       out    1      cfg_clk   write response valid
s_axil_bready       in     1      cfg_clk   write response taken
s_axil_araddr       in     12     cfg_clk   read byte address
s_axil_arvalid      in     1      cfg_clk   read address valid
s_axil_arready      out    1      cfg_clk   read address accepted
s_axil_rdata        out    32     cfg_clk   read data
s_axil_rresp        out    2      cfg_clk   read response, always OKAY (00)
s_axil_rvalid       out    1      cfg_clk   read data valid
s_axil_rready       in     1      cfg_clk   read data taken
scan_en             in     1      .         scan shift enable and clock-gate test enable
scan_in             in     16     shift     chains 0 to 13 on core_clk, 14 and 15 on cfg_clk
scan_out            out    16     shift     chain outputs, tied low until stitching
==================  =====  =====  ========  ==================================================

The streams follow the AXI4-Stream rules. A beat is transferred in a cycle in
which tvalid and tready are both high, and tdata, tuser and tlast stay stable
while tvalid is high and tready low. The register port follows the AXI4-Lite
rules.

2 Coded-bit input (s_axis)
==========================

2.1 Format
----------

Each user sends its bits for one symbol as one contiguous run of beats, in
any order of users. A beat carries 64 bits, bit 0 first in time, and
s_axis_tuser[3:0] gives the allocation entry of the user. The user's run has
exactly ceil(N_CBPS / 64) beats, where N_CBPS = N_SD x N_BPSCS x N_SS for its
entry (N_SD over all subblocks of the RU). The unused upper bits of the last
beat are ignored. s_axis_tlast is set on the last beat of the run and closes
the user for this symbol. s_axis_tuser[4] is set on the first beat of the
first user of each symbol and on no other beat.

A symbol is complete when every valid user of its table has closed. The next
beat must then carry s_axis_tuser[4]. A symbol whose table has no valid user
is closed at its first beat, which is then a beat for an entry that is not
valid (section 2.3). That beat sets ERROR[3], and the symbol is sent with
every beat zero and mask 0.

2.2 Flow control
----------------

The parser takes beats into a queue that holds four beats, the first beat
of a symbol that waits for its parity or its load included. s_axis_tready is
low during a core reset and while that queue is full, which it becomes when
the parser stops in one of these cases:

* a first beat is waiting for its parity to be released by the lanes,
* the working copy for the new symbol is being loaded (section 12 of the
  specification gives the load's length),
* a gather has a full word waiting and its filling word complete.

In the base revision the encoder must pause at each symbol boundary until the
lanes have released the parity, which lets the waiting full words drain.
Without the pause the grant rule puts no bound on a full word's wait while
lanes read its bank, and the parser stops once that bank's filling word is
complete too. In the ECO revision the encoder need not pause, and it may send the first beat of a
symbol in the cycle after the last beat of the symbol before. A full word is
then refused its bank in at most three consecutive cycles (section 7.3 of the
specification).

2.3 Bit count mismatch
----------------------

The cases below are bit count mismatches. Each sets ERROR[3], also inside a
symbol that an underrun or a dropped strobe has consumed. The symbol is then
closed as written. Tones of users that had not completed carry whatever
the buffer holds (data of an earlier symbol, or unknown values after
power-up), while the stream mask still shows their RU. After the mismatch the
parser accepts and discards beats until one has s_axis_tuser[4] set.

* s_axis_tlast on a beat before the user's last beat.
* The user's last beat without s_axis_tlast.
* A beat for an entry that is not valid in the symbol's table, or for a user
  that has already closed in this symbol.
* A beat of another user while a user is open.
* A beat with s_axis_tuser[4] while the symbol is incomplete. This beat is not
  discarded but starts the next symbol.
* A beat without s_axis_tuser[4] after a symbol is complete.

After a core reset the parser also discards beats until one has
s_axis_tuser[4] set, but this does not set ERROR[3].

3 Symbol strobe
===============

sym_strobe is a one-cycle pulse that asks for the next symbol. Strobes are
counted from the end of the core reset, and strobe k sends input symbol k
(section 8 of the specification). A strobe for a symbol that is not yet
written gives a zero symbol and ERROR[4]. A strobe while a symbol is being
sent is held, one deep, until the last beat of that symbol has been taken at
m_axis. A further strobe while one is held is dropped and sets ERROR[5].
Each dropped strobe consumes its own symbol, which is never sent, so the
symbols after the held one are consumed in strobe order however many
strobes one hold drops. A strobe during a core reset is ignored.

Strobes stay matched to symbols while at most 255 consumed symbols (underruns
and dropped strobes) wait for their input. More is outside the range of the
block, and strobes and symbols then stay mismatched until a core reset.

4 Tone output (m_axis)
======================

Each symbol is sent as 4096 beats, one per tone, for tones 0 to 4095 in order
(subcarrier k = tone - 2048). m_axis_tlast is set on tone 4095. The beat
format is given below.

====================  ========================================================
Field                 Content
====================  ========================================================
tdata[32s+31:32s+16]  I of stream s, 16-bit signed
tdata[32s+15:32s]     Q of stream s, 16-bit signed
tuser[11:0]           tone index
tuser[19:12]          stream mask, bit s set when the tone's RU uses stream s
                      and the tone is a data tone or a pilot
tlast                 tone 4095
====================  ========================================================

Streams not in the mask are zero. Nulls, DC tones, guard tones and
unallocated tones are zero with mask 0. A zero symbol after an underrun has
every beat zero with mask 0. m_axis_tvalid can be low between beats of a
symbol. A core reset ends a symbol in progress without m_axis_tlast, and the
receiver must discard that partial symbol.

5 Registers
===========

5.1 Access
----------

The registers are 32 bits wide on a 12-bit byte address. Address bits [1:0]
are ignored. The slave accepts a write address and its data in the same
cycle, one write and one read at a time. Every AXI4-Lite output is driven by
a register, so awready and wready rise in the cycle after awvalid and wvalid
are both seen high, and arready in the cycle after arvalid.

When awready and wready are high in cfg_clk cycle c, bvalid is high from
cycle c + 2. When arready is high in cycle c, rvalid is high from c + 2. A
write to ERROR with wstrb[0] set and a 1 in wdata[6:0] waits for the
acknowledge of the core, so its bvalid is high from c + 4.

Byte strobes apply to RW and RW1C fields, so a 1 written to ERROR while
wstrb[0] is low clears nothing. Unmapped addresses read as 0, and writes to
them or to RO registers are ignored. Both answer OKAY.

5.2 Map
-------

The registers are listed below. All reset values apply at the end of a cfg
reset unless a core reset is named.

==============  ============  ======  ================  ==================================
Address         Name          Access  Reset             Fields
==============  ============  ======  ================  ==================================
0x000           ID            RO      0x544D_0100       [31:0] block identifier
0x004           COMMIT        WO      .                 [0] write 1 to commit the shadow
0x008           STATUS        RO      see 5.3           [0] commit pending (shadow locked)
                                                        [1] core in reset
                                                        [2] parity that took the last
                                                        commit
                                                        [3] both working copies hold the
                                                        last commit
                                                        [31:16] symbols sent, mod 2^16
0x00C           ERROR         RW1C    0x0000_0000       [0] invalid entry
                                                        [1] overlapping RUs
                                                        [2] BCC beyond limits
                                                        [3] bit count mismatch
                                                        [4] underrun
                                                        [5] dropped strobe
                                                        [6] region overflow
0x010           PILOT         RW      0x0000_0000       [6:0] pilot offset z of the shadow
0x014           WSTALL        RO      0x0000_0000       [15:0] cycles in which some full
                                      (core reset)      word was refused its bank,
                                                        saturating at 0xFFFF
0x018           WWAIT         RO      0x0000_0000       [15:0] banks whose full word is
                                      (core reset)      waiting, bit b for bank b
0x100 + 8e      ENTRY_A(e)    RW      0x0000_0000       [31] valid
                                                        [30] LDPC (0 is BCC)
                                                        [27:24] MCS
                                                        [22:20] streams - 1
                                                        [18:16] size code
                                                        [11:0] start tone
0x104 + 8e      ENTRY_B(e)    RW      0x0000_0000       [11:0] scale
==============  ============  ======  ================  ==================================

Entries e run from 0 to 15. COMMIT reads as 0, and bits not listed read as
0. PILOT and the entries form the shadow table, and the size codes are those
of section 4.1 of the specification. The pilot index is (n + z) mod 127, so
z = 127 acts as 0.

5.3 Status
----------

STATUS[0] is set by an accepted commit. The core takes the shadow in the
first cycle of the table load at the next symbol start, and STATUS[0] is
cleared at most three cfg_clk cycles later, long before the load ends. While
it is set the shadow is locked. STATUS[1] follows the core reset with at most
two cfg_clk cycles of delay. STATUS[3:2] and STATUS[31:16] are cleared by a
core reset.
STATUS[31:16] counts every symbol, data or zero, whose last beat has been
taken at m_axis.

STATUS tells software which copy is free to write. While STATUS[0] is set,
the shadow is still waiting for a symbol start and must not be written. Once
it is clear the shadow is free, and the next commit will be loaded by the
next symbol. STATUS[3] shows that the older table is no longer used by
either parity.

5.4 Rules
---------

* A write to COMMIT with wdata[0] and wstrb[0] set commits the shadow. Other
  writes to COMMIT have no effect.
* While STATUS[0] is set, a commit or a write to the shadow has no effect and
  answers SLVERR. A write to the shadow does so whatever its byte strobes.
* While the core is in reset, writes to COMMIT and ERROR are held with
  s_axil_awready and s_axil_wready low. They are performed in the first cycle
  after the core reset. Reads and other writes go on as normal.
* A write to COMMIT or ERROR that is accepted after the core reset has begun
  but before STATUS[1] shows it is performed as if held. A commit stays
  pending and is loaded by the first symbol after the reset, and a clear
  finds the flags already cleared by the reset.
* ERROR flags are set by events in the core and stay set until a 1 is written
  to them or the core is reset. A cfg reset alone keeps them. A flag is
  visible at most four cfg_clk cycles after its event.
* Table flags (ERROR[0], [1], [2] and [6]) are set when a commit is loaded.
  Their entries are invalid in the working copies.

6 Meeting requests
==================

Where two requests can meet on one address or resource, the outcome is given
below, or the order is stated to be free.

==========================================  ==================================================
Meeting                                     Outcome
==========================================  ==================================================
A bank between lane reads and a waiting     Base revision: the read wins and the write waits,
write                                       and WSTALL counts the cycle. ECO revision: the
                                            read wins, except in a forced cycle, a cycle in
                                            which the shared count of section 7.3 of the
                                            specification is 3. The count clears after every
                                            forced cycle, so no refused cycle up to and
                                            including a forced cycle counts towards the next
                                            one. In a forced cycle no lane requests a bank,
                                            every bank with a waiting full word writes it,
                                            and every lane retries in the next cycle with
                                            every later pair of the window. WSTALL counts
                                            only refused writes, and a full word is refused
                                            in at most three cycles in a row.
Two lanes on one bank                       The lower lane (older pair) wins. The other pair
                                            and every later pair of the window retry in the
                                            next cycle.
Commit against a symbol start               A commit seen by the core in the cycle of the
                                            symbol start or before is loaded by that symbol,
                                            a later one by the next symbol. Software cannot
                                            tell the two apart, so the order is free. A table
                                            is never loaded in part.
Core reset against a symbol start that      A commit still pending when the core reset begins
loads a commit                              stays pending and is loaded by the first symbol
                                            after the reset. A commit that the core has
                                            already taken is lost with the working copies.
                                            The order is free, and software reads STATUS[0]
                                            after the reset to learn which.
Commit or ERROR clear during a core reset   Held with awready and wready low until the first
                                            cycle after the core reset, then performed.
AXI4-Lite access during a cfg reset         Not accepted, every ready and valid is low. An
                                            access in progress is lost.
AXI4-Lite access during a core reset        Reads and writes other than COMMIT and ERROR
                                            are performed. STATUS[1] reads 1.
Read and write of one register in one       The read returns the value before the write.
cycle
Core event and W1C of the same ERROR bit    The flag stays set.
in one cycle
cfg reset during a table load               The load uses the shadow either whole or not at
                                            all. The order is free.
Underrun against a late word                A strobe taken in the cycle in which its symbol
                                            completes, or earlier, is an underrun. The zero
                                            symbol is sent, ERROR[4] is set and the symbol's
                                            input is discarded. Section 8.1 of the
                                            specification gives the first edge after the
                                            last beat at which a strobe can find the symbol
                                            written.
Strobe while a symbol is being sent         Held, one deep, and taken in the cycle after the
                                            last beat has been taken at m_axis (tvalid and
                                            tready high). A further strobe, also one that
                                            arrives while the last beat waits, is dropped,
                                            sets ERROR[5] and consumes its symbol.
Strobe in the first cycle after a core      Taken. No symbol is written yet, so it is an
reset                                       underrun.
Beat for an invalid or already closed user  Accepted and discarded, ERROR[3], beats discarded
                                            until s_axis_tuser[4] (section 2.3).
First beat while a symbol is incomplete     ERROR[3], the incomplete symbol is closed as
(bit count mismatch)                        written, and the beat starts the next symbol.
Beat during a core reset                    Not accepted (s_axis_tready is low).
==========================================  ==================================================
