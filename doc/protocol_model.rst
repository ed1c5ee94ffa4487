.. =============================================================================
.. protocol_model.rst : Murphi models of ownership and bank grant
.. =============================================================================

==========================
tmap protocol model checks
==========================

1 Models
========

Two Murphi models check the buffer and table ownership protocol and the bank
grant cycle. They were written before ``tmap_symbol_ctrl`` and ``tmap_table``,
and the RTL follows them. Both are checked exhaustively by Rumur at the
smallest size at which requests collide. ``make model`` builds and runs every
variant, allows each run five minutes, and fails on any error or on a missing
expected counterexample. It is not part of CI.

The table below gives the size and result of each run on this machine with
four threads.

=========================  ===========================  ==============  =======  ============================
Run                        Switches                     States          Time     Result
=========================  ===========================  ==============  =======  ============================
ownership                  none                         16,339,936      132 s    no error
ownership_one_drop         one drop per hold consumed   stops at error  < 1 s    counterexample, expected
grant_base                 ECO off                      1,792           < 1 s    no error
grant_eco                  ECO on, write bound of 3     2,164           < 1 s    no error
grant_base_starve          ECO off, write bound on      stops at error  < 1 s    counterexample, expected
grant_eco_unregistered     ECO on, force per bank from  stops at error  < 1 s    counterexample, expected
                           wr_req
grant_eco_wait2            ECO on, write bound of 2     stops at error  < 1 s    counterexample, expected
=========================  ===========================  ==============  =======  ============================

1.1 Ownership model
-------------------

The ownership model (``model/ownership.m``) holds the messages between
software, the parser, symbol control, the table and the walker: commit and
its acknowledge, symbol open (the parser asks for a parity), load request and
load done, go with its drop flag, word written, close (last word written),
strobe, read go with its zero flag, read done (parity released), last beat
taken, a core reset and a cfg reset. Each channel holds one message, and a
message that its receiver does not expect in its state is an error. The last
beat follows the walker's last read, and its message may reach symbol
control before or after read done. The model has two parities of two words
each, symbol numbers modulo 4, at most two strobes waiting for their
symbols' input, one core reset, and any number of commits and cfg resets. Memory words keep their old contents across releases and
resets, so a stale word is visible to the checks.

The following properties are checked.

* Ownership: the parser writes only a parity that symbol control has given
  it, under that symbol's number, and the lanes read only a parity in the
  read state. The parser and the lanes never hold the same parity.
* Data: every word that the lanes read carries the number of the input
  symbol that belongs to the strobe being served. A parity in the read state
  holds that symbol in every word.
* Order: the parser opens symbols in encoder order, and the discard count
  equals the number of symbols that the lanes are ahead of the parser.
* Table: the table loads only a reserved copy, every symbol starts with the
  newest committed table, and the newest table is in the copy that the
  pointer names.
* Deadlock and progress: Rumur's deadlock check, and two liveness
  properties stating that from every reachable state a further data symbol
  can be sent. A third liveness property states that a pending commit is
  always taken.

1.2 Grant model
---------------

The grant model (``model/grant.m``) steps one core_clk cycle per rule. Its
state is the lane request registers (request, bank and pair number per lane),
the full word waiting at each bank (``wr_req``), the hub's registered copy
of it (``write_waiting_q``) and the shared 2-bit stall count of the ECO. In
each cycle the walker offers up to two new pairs on any bank, or none, and a
new full word may arrive at each bank. The arbiters and the hub's own copy of
the grant are computed as in the specification, the window advances by its
leading grants, and every later pair retries. Two banks and two lanes are
modelled.

The following properties are checked.

* A bank is never granted to two lanes, or to a lane and a write.
* The hub never takes a read that its bank did not grant.
* Pairs leave in order, with no loss or duplicate, and the window always
  holds consecutive pairs with the oldest at lane 0.
* The oldest pair never waits more than three cycles.
* With the write bound switched on, no full word is refused its bank in more
  than three cycles.

2 Results and decisions
=======================

The models led to the decisions below. Each is implemented in the RTL and
stated in the specification.

1. Every symbol takes its parity and loads its table copy, a dropped one
   too, so that the parser can find the end of a dropped symbol's input.
   Such a parity is released at ``wr_close`` without being marked written.
2. Events of one cycle in symbol control are applied in a fixed order:
   release, strobe, close, parity reservation, load done. A symbol closed in
   the cycle of its strobe is therefore late, and a reservation in the cycle
   of an underrun already counts that underrun.
3. An underrun can consume a symbol while its table is loading. The load
   completes, ``wr_drop`` is set with ``wr_go``, and the parity is released
   at the close.
4. The strobes dropped while one is held are counted, and each consumes one
   symbol in the cycle in which the held strobe starts, so that symbols are
   consumed in strobe order. A written symbol is released unread, a symbol
   being written is marked consumed, and a symbol not yet started increments
   the discard count. Only the first dropped symbol can have started,
   because the next shares its parity with the held one. With only the
   first drop of a hold consumed, a later strobe reads an earlier symbol
   (run ownership_one_drop).
5. A symbol ends when the walker has made its last read and the last beat
   has been taken at m_axis, and the held strobe is taken only then. The
   parity is released at read done, which may come first.
6. The newest table copy is named by a pointer and a flag that says whether
   both copies are equal. Version numbers of a few bits compared for
   equality would alias when several commits land in one parity.
7. In the ECO's forced cycle no lane requests, so every waiting write wins
   its bank and the hub refuses every pair from the count alone. A force per
   bank taken from the gather's request is refused by the model (next
   section). The stall count returns to zero after the forced cycle, which
   gives the bound of three refused cycles.

3 Counterexamples
=================

Each counterexample below becomes a testbench run.

==========================  ================================================  =========================================
Model run                   Counterexample                                    Testbench run
==========================  ================================================  =========================================
grant_base_starve           Reads on one bank continue every cycle, and the   Base revision with the encoder not
                            full word of that bank is refused without end.    pausing: a one-stream RU read from one
                            This is the known reason for the ECO.             bank while its words fill. WSTALL grows.
grant_eco_unregistered      Rule with a force per bank. A full word arrives   Not a bench run: the ECO revision's
                            one cycle before the count reaches three. The     rule refuses every lane in a forced
                            arbiter forces it while the hub, whose flag is    cycle, which the grant_eco run checks.
                            not yet set, takes the lane read as granted.
ownership (first version)   A strobe during a table load consumed the         Strobe between wr_open and wr_go. The
                            symbol whose copy was loading, and the check on   zero symbol is sent, the input is
                            the load failed.                                  discarded, and the next symbol is normal.
ownership_one_drop          Two strobes are dropped during one hold, and      ``+test=strobe_drops``: two to six
                            only the first consumes a symbol. A later         strobes dropped in one hold, each later
                            strobe reads the word of an earlier symbol.       symbol checked beat for beat.
grant_eco with a bound of   A full word refused in three cycles in a row is   ECO revision ``+test=no_pause``: no
two                         written in the forced cycle after them, so it     full word is refused in more than
                            waits three.                                      three cycles in a row.
==========================  ================================================  =========================================

Three seeded faults in the ownership model were each caught: releasing a
parity at the underrun instead of at the close, leaving out the discard count,
and refreshing a copy without the newest pointer. A fourth, dropping every
strobe that arrives while busy instead of holding one, was not caught,
because the model does not count strobes against symbols sent.

4 Limits
========

The models leave out the following.

* Tone data, the pilot numbering, bit counts and the mismatch flag. Tables
  are represented only by whether a copy holds the newest commit.
* The gathers' pipeline. Words are written one at a time, and the close
  follows the last word.
* Output backpressure before the last beat, and the length of a symbol.
* More than two strobes waiting for their symbols' input, and with it the
  saturation of the discard and drop counts at 255. States past this bound
  are discarded by an assumption.
* More than one core reset in a run, the ERROR register and WSTALL.
* In the grant model, banks and lanes beyond two, SRAM data and addresses,
  the gather's stall when its filling word is also full, and clock gating.
