-- ============================================================================
-- ownership.m
-- Tone buffer and table ownership messages
-- ============================================================================

const
  WORDS   : 2;      -- words of one symbol in one parity
  SYMMOD  : 4;      -- symbol numbers are kept modulo this
  DISCMAX : 2;      -- encoder lag that the model allows
  RESETS  : 1;      -- core resets in one run
  DROPALL : true;   -- every dropped strobe consumes its symbol

type
  parity_t  : 0..1;
  word_t    : 0..WORDS-1;
  symbol_t  : 0..SYMMOD-1;
  tag_t     : 0..SYMMOD;             -- SYMMOD marks a word never written
  discard_t : 0..DISCMAX;
  reset_t   : 0..RESETS;

  owner_t   : enum { FREE, WRITING, WRITTEN, READING };

  parity_state_t : record
    owner    : owner_t;
    symbol   : symbol_t;
    consumed : boolean;
  end;

  upstream_t : enum { UP_NONE, UP_OPEN, UP_CLOSE };
  parser_t   : enum { P_REALIGN, P_IDLE, P_WAIT, P_WRITE, P_DROP };
  wside_t    : enum { W_IDLE, W_OPEN, W_LOAD, W_ACTIVE };

var
  -- ==========================================================================
  -- Tone buffer
  -- ==========================================================================
  memory      : array [parity_t] of array [word_t] of tag_t;

  -- ==========================================================================
  -- Symbol control
  -- ==========================================================================
  parity      : array [parity_t] of parity_state_t;
  write_next  : symbol_t;
  read_next   : symbol_t;
  discard     : discard_t;
  wside       : wside_t;
  wside_par   : parity_t;
  wside_drop  : boolean;
  read_busy   : boolean;
  send_busy   : boolean;
  read_par    : parity_t;
  read_zero   : boolean;
  strobe_held : boolean;
  drops       : 0..DISCMAX + 2;
  strobe_drop : boolean;

  -- ==========================================================================
  -- Messages
  -- ==========================================================================
  up_msg      : upstream_t;
  go_valid    : boolean;
  go_par      : parity_t;
  go_drop     : boolean;
  load_valid  : boolean;
  load_par    : parity_t;
  done_valid  : boolean;
  rgo_valid   : boolean;
  rgo_par     : parity_t;
  rgo_zero    : boolean;
  rdone_valid : boolean;
  last_valid  : boolean;
  strobe_in   : boolean;

  -- ==========================================================================
  -- Parser and encoder
  -- ==========================================================================
  parser      : parser_t;
  parser_par  : parity_t;
  parser_word : word_t;
  enc_next    : symbol_t;
  enc_busy    : boolean;
  enc_symbol  : symbol_t;

  -- ==========================================================================
  -- Walker
  -- ==========================================================================
  walker_busy : boolean;
  walker_par  : parity_t;
  walker_zero : boolean;
  walker_word : word_t;
  beats_out   : boolean;

  -- ==========================================================================
  -- Table and software
  -- ==========================================================================
  commit_req  : boolean;
  commit_ack  : boolean;
  newest      : parity_t;
  same        : boolean;

  -- ==========================================================================
  -- Observers
  -- ==========================================================================
  strobe_count : symbol_t;
  ahead       : -2..DISCMAX;
  strobe_num  : symbol_t;
  held_num    : symbol_t;
  rgo_num     : symbol_t;
  walker_num  : symbol_t;
  offset      : symbol_t;
  current     : array [parity_t] of boolean;
  progress    : boolean;
  resets_left : reset_t;
  saturated   : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function inc_symbol(s : symbol_t) : symbol_t;
begin
  return (s + 1) % SYMMOD;
end;

procedure free_parity(p : parity_t);
begin
  parity[p].owner := FREE;
  undefine parity[p].symbol;
  undefine parity[p].consumed;
end;

procedure clear_messages();
begin
  up_msg := UP_NONE;
  go_valid := false;
  undefine go_par;
  undefine go_drop;
  load_valid := false;
  undefine load_par;
  done_valid := false;
  rgo_valid := false;
  undefine rgo_par;
  undefine rgo_zero;
  rdone_valid := false;
  last_valid := false;
  strobe_in := false;
end;

procedure reset_core();
begin
  for p : parity_t do
    free_parity(p);
    current[p] := true;
  end;
  write_next := 0;
  read_next := 0;
  discard := 0;
  wside := W_IDLE;
  undefine wside_par;
  undefine wside_drop;
  read_busy := false;
  send_busy := false;
  undefine read_par;
  undefine read_zero;
  strobe_held := false;
  drops := 0;
  clear_messages();
  parser := P_REALIGN;
  undefine parser_par;
  undefine parser_word;
  walker_busy := false;
  undefine walker_par;
  undefine walker_zero;
  undefine walker_word;
  beats_out := false;
  commit_ack := false;
  newest := 0;
  same := true;
  strobe_count := 0;
  ahead := 0;
  undefine strobe_num;
  undefine held_num;
  undefine rgo_num;
  undefine walker_num;
  if enc_busy then
    offset := inc_symbol(enc_next);
  else
    offset := enc_next;
  end;
end;

-- Consume the next symbol without reading it.
procedure consume();
var
  p : parity_t;
begin
  p := read_next % 2;
  if parity[p].owner = WRITTEN & parity[p].symbol = read_next then
    free_parity(p);
  else
    if parity[p].owner = WRITING & parity[p].symbol = read_next then
      parity[p].consumed := true;
    end;
    assert discard < DISCMAX "discard count past the strobes ahead of the input";
    discard := discard + 1;
  end;
  read_next := inc_symbol(read_next);
end;

-- Start the lanes on the next symbol, or send a zero symbol and consume it.
procedure start_read(number : symbol_t);
var
  p : parity_t;
begin
  rgo_num := number;
  p := read_next % 2;
  if parity[p].owner = WRITTEN & parity[p].symbol = read_next then
    parity[p].owner := READING;
    read_par := p;
    read_zero := false;
    read_next := inc_symbol(read_next);
  else
    consume();
    undefine read_par;
    read_zero := true;
  end;
  read_busy := true;
  send_busy := true;
  rgo_valid := true;
  rgo_zero := read_zero;
  if !read_zero then
    rgo_par := read_par;
  end;
end;

-- Start the held strobe's symbol, and consume one symbol for each strobe
-- dropped while it was held.
procedure take_held();
begin
  if strobe_held then
    strobe_held := false;
    start_read(held_num);
    undefine held_num;
    for i : 1..DISCMAX + 2 do
      if i <= drops & (DROPALL | i = 1) then
        consume();
      end;
    end;
    drops := 0;
  end;
end;

-- ============================================================================
-- Encoder and strobes
-- ============================================================================

rule "encoder first beat"
  !enc_busy & up_msg = UP_NONE & (parser = P_IDLE | parser = P_REALIGN)
==>
begin
  enc_busy := true;
  enc_symbol := enc_next;
  parser := P_WAIT;
  up_msg := UP_OPEN;
end;

rule "encoder bits discarded while realigning"
  enc_busy & parser = P_REALIGN
==>
begin
  enc_busy := false;
  undefine enc_symbol;
  enc_next := inc_symbol(enc_next);
end;

rule "strobe"
  !strobe_in
==>
begin
  if ahead = DISCMAX then
    saturated := true;
  else
    ahead := ahead + 1;
  end;
  strobe_in := true;
  strobe_num := strobe_count;
  strobe_count := inc_symbol(strobe_count);
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_core();
end;

-- ============================================================================
-- Parser
-- ============================================================================

rule "parser receives go"
  go_valid
==>
begin
  if parser != P_WAIT then
    error "parser: go while not waiting";
  end;
  go_valid := false;
  if go_drop then
    parser := P_DROP;
  else
    parser := P_WRITE;
    parser_par := go_par;
    parser_word := 0;
  end;
  undefine go_par;
  undefine go_drop;
end;

rule "parser writes a word"
  parser = P_WRITE & (parser_word < WORDS - 1 | up_msg = UP_NONE)
==>
begin
  assert parity[parser_par].owner = WRITING "parser writes a parity it does not own";
  assert parity[parser_par].symbol = (enc_symbol + SYMMOD - offset) % SYMMOD "parser writes under another symbol number";
  memory[parser_par][parser_word] := enc_symbol;
  if parser_word = WORDS - 1 then
    up_msg := UP_CLOSE;
    parser := P_IDLE;
    undefine parser_par;
    undefine parser_word;
    enc_busy := false;
    undefine enc_symbol;
    enc_next := inc_symbol(enc_next);
  else
    parser_word := parser_word + 1;
  end;
end;

rule "parser discards a consumed symbol"
  parser = P_DROP & up_msg = UP_NONE
==>
begin
  up_msg := UP_CLOSE;
  parser := P_IDLE;
  enc_busy := false;
  undefine enc_symbol;
  enc_next := inc_symbol(enc_next);
end;

-- ============================================================================
-- Symbol control, write side
-- ============================================================================

rule "control receives open"
  up_msg = UP_OPEN
==>
begin
  if wside != W_IDLE then
    error "control: open while a symbol is open";
  end;
  assert enc_symbol = (write_next + offset) % SYMMOD "parser opens a symbol out of order";
  up_msg := UP_NONE;
  wside := W_OPEN;
end;

rule "control takes a free parity"
  wside = W_OPEN & parity[write_next % 2].owner = FREE & !load_valid
==>
var
  p : parity_t;
begin
  p := write_next % 2;
  parity[p].owner := WRITING;
  parity[p].symbol := write_next;
  parity[p].consumed := discard > 0;
  wside := W_LOAD;
  wside_par := p;
  load_valid := true;
  load_par := p;
end;

rule "control receives load done"
  done_valid & !go_valid
==>
begin
  if wside != W_LOAD then
    error "control: load done while not loading";
  end;
  done_valid := false;
  wside := W_ACTIVE;
  wside_drop := parity[wside_par].consumed;
  go_valid := true;
  go_par := wside_par;
  go_drop := wside_drop;
end;

rule "control receives close"
  up_msg = UP_CLOSE
==>
begin
  if wside != W_ACTIVE then
    error "control: close while no symbol is open";
  end;
  up_msg := UP_NONE;
  if parity[wside_par].consumed then
    assert discard > 0 "consumed symbol without a discard count";
    discard := discard - 1;
    free_parity(wside_par);
  else
    parity[wside_par].owner := WRITTEN;
  end;
  write_next := inc_symbol(write_next);
  if ahead = -2 then
    error "control: closed a third symbol ahead of the strobes";
  end;
  ahead := ahead - 1;
  wside := W_IDLE;
  undefine wside_par;
  undefine wside_drop;
end;

-- ============================================================================
-- Symbol control, read side
-- ============================================================================

rule "control receives strobe"
  strobe_in & !rgo_valid
==>
begin
  strobe_in := false;
  if read_busy | send_busy then
    if !strobe_held then
      strobe_held := true;
      held_num := strobe_num;
    else
      assert drops < DISCMAX + 2 "more drops than strobes ahead of the input";
      drops := drops + 1;
      strobe_drop := true;
    end;
  else
    start_read(strobe_num);
  end;
  undefine strobe_num;
end;

rule "control receives read done"
  rdone_valid & !rgo_valid
==>
begin
  if !read_busy then
    error "control: read done while idle";
  end;
  rdone_valid := false;
  if !read_zero then
    free_parity(read_par);
  end;
  read_busy := false;
  undefine read_par;
  undefine read_zero;
  if !send_busy then
    take_held();
  end;
end;

-- The last beat follows the walker's last read, but its news may reach
-- symbol control first.
rule "control receives last beat"
  last_valid & !rgo_valid
==>
begin
  if !send_busy then
    error "control: last beat while idle";
  end;
  last_valid := false;
  send_busy := false;
  if !read_busy then
    take_held();
  end;
end;

-- ============================================================================
-- Walker and lanes
-- ============================================================================

rule "walker receives go"
  rgo_valid
==>
begin
  if walker_busy then
    error "walker: go while busy";
  end;
  rgo_valid := false;
  walker_busy := true;
  beats_out := true;
  walker_zero := rgo_zero;
  walker_word := 0;
  walker_num := rgo_num;
  undefine rgo_num;
  if !rgo_zero then
    walker_par := rgo_par;
  end;
  undefine rgo_par;
  undefine rgo_zero;
end;

rule "lanes read a word"
  walker_busy & !walker_zero & (walker_word < WORDS - 1 | !rdone_valid)
==>
begin
  assert parity[walker_par].owner = READING "lanes read a parity they do not own";
  assert memory[walker_par][walker_word] = (walker_num + offset) % SYMMOD "lanes read another symbol's word";
  if walker_word = WORDS - 1 then
    walker_busy := false;
    undefine walker_par;
    undefine walker_zero;
    undefine walker_word;
    undefine walker_num;
    rdone_valid := true;
    progress := !progress;
  else
    walker_word := walker_word + 1;
  end;
end;

rule "port takes the last beat"
  beats_out & !walker_busy & !last_valid
==>
begin
  beats_out := false;
  last_valid := true;
end;

rule "lanes send a zero symbol"
  walker_busy & walker_zero & !rdone_valid
==>
begin
  walker_busy := false;
  undefine walker_par;
  undefine walker_zero;
  undefine walker_word;
  undefine walker_num;
  rdone_valid := true;
end;

-- ============================================================================
-- Table and software
-- ============================================================================

rule "software commits"
  !commit_req & !commit_ack
==>
begin
  commit_req := true;
end;

rule "software sees commit acknowledge"
  commit_req & commit_ack
==>
begin
  commit_req := false;
end;

rule "configuration reset"
  commit_req
==>
begin
  commit_req := false;
end;

rule "table drops acknowledge"
  !commit_req & commit_ack
==>
begin
  commit_ack := false;
end;

rule "table loads"
  load_valid & !done_valid
==>
var
  p : parity_t;
begin
  p := load_par;
  assert parity[p].owner = WRITING "table loads a copy in use";
  load_valid := false;
  undefine load_par;
  if commit_req & !commit_ack then
    current[p] := true;
    current[1 - p] := false;
    commit_ack := true;
    newest := p;
    same := false;
  elsif !same & newest != p then
    current[p] := current[1 - p];
    same := true;
  end;
  assert current[p] "symbol starts without the newest table";
  done_valid := true;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for p : parity_t do
    for w : word_t do
      memory[p][w] := SYMMOD;
    end;
  end;
  enc_next := 0;
  enc_busy := false;
  undefine enc_symbol;
  commit_req := false;
  strobe_drop := false;
  progress := false;
  resets_left := RESETS;
  saturated := false;
  reset_core();
  parser := P_IDLE;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- No strobe comes while DISCMAX strobes wait for their symbols' input to
-- end. The discard count then stays within DISCMAX, and the drops of one
-- hold within DISCMAX + 2. The design counts both to 255, and the model
-- drops every state past its own bound.
assume "encoder lag within the discard count"
  !saturated;

invariant "parser and lanes never share a parity"
  !(parser = P_WRITE & walker_busy & !walker_zero & parser_par = walker_par);

invariant "a read parity is fully written"
  forall p : parity_t do
    parity[p].owner = READING ->
      forall w : word_t do
        memory[p][w] = (parity[p].symbol + offset) % SYMMOD
      end
  end;

invariant "discard count matches the lag"
  wside = W_IDLE & discard > 0 -> (read_next + SYMMOD - write_next) % SYMMOD = discard;

invariant "newest table is in the newest copy"
  current[newest] & (same -> current[1 - newest]);

liveness "a data symbol can be sent (even)"
  progress;

liveness "a data symbol can be sent (odd)"
  !progress;

liveness "a pending commit is taken"
  !(commit_req & !commit_ack);
