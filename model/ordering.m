-- sizes
const
  BLOCKS: 4;
  SYMBOLS: 4;
  MAXLEN: 3;
  RING: 6;
  ENTRIES: 2;
  CREDIT: 2;
  DECODER_BUFFER: ENTRIES - 1;

-- header inside a single-pass block
const
  HEADER_AT_ONCE: 0;
  HEADER_WAITS: 1;
  SINGLE_AFTER_REPLAYS: 2;

-- rule variants, the specified rules first
const
  HEADER_RULE: SINGLE_AFTER_REPLAYS;
  OUTSIDE_WAITS: true;
  NOISE_WAITS: true;
  IDLE_SWITCH: true;
  KEEP_AT_DATA: true;
  STALLING_DECODER: false;
  KEPT_UNTIL_DATA: true;
  SINGLE_DROPPED: true;
  PTRS_SYMBOLS: true;
  ODD_HEAD_GUARD: true;

type
  cb_t: 0..BLOCKS-1;
  count_t: 0..BLOCKS;
  symbol_t: 0..SYMBOLS-1;
  length_t: 1..MAXLEN;
  beat_t: 0..MAXLEN-1;
  span_t: 0..2;
  slot_t: 0..RING-1;
  pass_t: 0..1;
  bank_t: 0..1;
  word_t: record
    pass: pass_t;
    cb: cb_t;
    beat: beat_t;
    last: boolean;
  end;
  ptrs_state_t: enum { ptrs_free, ptrs_complete, ptrs_in_use, ptrs_kept };
  fb_state_t: enum { fb_idle, fb_receiving, fb_replay };

var
  -- s_sym stream
  symbol: -1..SYMBOLS-1;
  header_due: boolean;
  noise_due: boolean;
  symbol_ptrs: boolean;
  symbol_started: boolean;
  started: count_t;
  inside: boolean;
  beat: beat_t;
  boundaries_due: 0..2;

  -- code blocks in the tracker
  cb_length: array [cb_t] of length_t;
  cb_span: array [cb_t] of span_t;
  cb_symbol: array [cb_t] of symbol_t;
  cb_split: array [cb_t] of 1..MAXLEN-1;
  cb_slot: array [cb_t] of slot_t;

  -- symbol buffer ring
  write_slot: slot_t;
  ring_used: 0..RING;
  slot_owner: array [slot_t] of cb_t;

  -- slices, reorder regions and m_llr
  flight: array [0..2*CREDIT-1] of word_t;
  in_flight: 0..2*CREDIT;
  region: array [pass_t] of array [0..CREDIT-1] of word_t;
  stored: array [pass_t] of 0..CREDIT;
  owed: array [pass_t] of 0..CREDIT;
  out_word: word_t;
  out_full: boolean;
  out_pass: pass_t;
  out_mid: boolean;

  -- feedback and replay
  fb_cb: count_t;
  fb_state: fb_state_t;
  fb_beats: 0..MAXLEN;
  replayed: 0..MAXLEN;
  accumulated: array [bank_t] of boolean;

  -- decoder
  next_cb: count_t;
  next_beat: beat_t;
  packet_cb: count_t;
  packet_sent: 0..MAXLEN;
  packet_length: 1..MAXLEN+1;
  packet_release: boolean;

  -- variance banks
  bank_symbol: array [bank_t] of symbol_t;
  bank_newest: array [bank_t] of cb_t;

  -- pt-rs store
  ptrs_state: array [bank_t] of ptrs_state_t;
  ptrs_set: array [bank_t] of 0..SYMBOLS-1;
  ptrs_fill: bank_t;
  ptrs_use: bank_t;
  ptrs_sent: 0..SYMBOLS;
  ptrs_headers: 0..SYMBOLS;

  -- observed on m_llr
  fed: array [cb_t] of boolean;
  second_cb: cb_t;
  second_beat: beat_t;
  last_pass: pass_t;
  last_end: boolean;

-- queries

function beat_symbol(c: cb_t; i: beat_t): symbol_t;
begin
  if cb_span[c] = 2 then
    return cb_symbol[c] + i;
  end;
  if cb_span[c] = 1 & i >= cb_split[c] then
    return cb_symbol[c] + 1;
  end;
  return cb_symbol[c];
end;

-- a two-pass block in the tracker touches an older symbol of the bank of s
function older_work(s: symbol_t): boolean;
begin
  for c: cb_t do
    if c >= fb_cb & c < started then
      if cb_span[c] < 2 then
        for t: symbol_t do
          if t < s & t % 2 = s % 2 & t >= cb_symbol[c] & t <= cb_symbol[c] + cb_span[c] then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function two_pass_pending(): boolean;
begin
  for c: cb_t do
    if c >= fb_cb & c < started then
      if cb_span[c] < 2 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the slot after the newest block stays free while the oldest live block
-- starts on an odd slot, whose word an even last slot would rewrite
function ring_room(length: length_t): boolean;
begin
  if ring_used + length > RING then return false; end;
  if ODD_HEAD_GUARD & fb_cb < started then
    if cb_slot[fb_cb] % 2 = 1 & ring_used + length = RING then return false; end;
  end;
  return true;
end;

function admissible(length: length_t; span: span_t): boolean;
begin
  if !ring_room(length) then return false; end;
  if started - fb_cb >= ENTRIES then return false; end;
  if span < 2 then
    if older_work(symbol) then return false; end;
    if span = 1 then
      if older_work(symbol + 1) then return false; end;
    end;
  elsif HEADER_RULE = SINGLE_AFTER_REPLAYS then
    if two_pass_pending() then return false; end;
  end;
  return true;
end;

function header_may_pass(ptrs: boolean): boolean;
begin
  if ptrs & ptrs_state[ptrs_use] != ptrs_complete then
    return false;
  end;
  if inside then
    if HEADER_RULE = HEADER_WAITS & cb_span[started - 1] = 2 then
      return !older_work(symbol + 1);
    end;
    return true;
  end;
  return !OUTSIDE_WAITS | !older_work(symbol + 1);
end;

-- tlast on this beat keeps the block's span and the symbol count
function last_legal(last: boolean): boolean;
var c: cb_t;
begin
  c := started - 1;
  if beat < cb_length[c] - 1 then
    if last then
      return boundaries_due > 0;
    end;
    return boundaries_due + 2 + beat <= cb_length[c];
  end;
  if last & c < BLOCKS - 1 then
    return symbol + 1 <= SYMBOLS - 1;
  end;
  return true;
end;

function first_last_legal(length: length_t; span: span_t; last: boolean): boolean;
begin
  if length > 1 then
    if last then
      return span > 0;
    end;
    return span + 2 <= length;
  end;
  if last & started < BLOCKS - 1 then
    return symbol + 1 <= SYMBOLS - 1;
  end;
  return true;
end;

-- the slices hold nothing while the pass being output has stored words
function arbiter_free(): boolean;
begin
  return stored[out_pass] = 0;
end;

function fb_ready(): boolean;
begin
  if fb_state = fb_replay | fb_cb >= started then
    return false;
  end;
  return fb_cb < started - 1 | !inside;
end;

function packet_ready(): boolean;
begin
  return packet_cb < next_cb;
end;

function decoder_takes(): boolean;
var held: 0..BLOCKS;
begin
  if STALLING_DECODER & packet_ready() & !fb_ready() then
    return false;
  end;
  if out_word.pass = 1 | out_word.beat > 0 then
    return true;
  end;
  held := next_cb - packet_cb;
  return held < DECODER_BUFFER;
end;

function done(): boolean;
begin
  return started = BLOCKS & !inside & fb_cb = BLOCKS
       & packet_cb = BLOCKS & in_flight = 0 & !out_full
       & stored[0] = 0 & stored[1] = 0;
end;

-- actions

procedure settle();
begin
  if IDLE_SWITCH & !out_mid & owed[out_pass] = 0 & owed[1 - out_pass] > 0 then
    out_pass := 1 - out_pass;
  end;
end;

procedure issue(pass: pass_t; c: cb_t; i: beat_t; last: boolean);
begin
  flight[in_flight].pass := pass;
  flight[in_flight].cb := c;
  flight[in_flight].beat := i;
  flight[in_flight].last := last;
  in_flight := in_flight + 1;
  owed[pass] := owed[pass] + 1;
end;

procedure finish(c: cb_t);
var slot: slot_t;
begin
  slot := cb_slot[c];
  for i := 1 to cb_length[c] do
    assert slot_owner[slot] = c "ring slot freed by a block that does not own it";
    undefine slot_owner[slot];
    slot := (slot + 1) % RING;
  end;
  ring_used := ring_used - cb_length[c];
  undefine cb_length[c];
  undefine cb_span[c];
  undefine cb_symbol[c];
  undefine cb_split[c];
  undefine cb_slot[c];
  fb_cb := fb_cb + 1;
  fb_state := fb_idle;
  undefine fb_beats;
  undefine replayed;
  undefine accumulated;
end;

-- pt-rs phase source of a variance write
procedure check_phase();
var bank: bank_t; kept: 0..2;
begin
  if symbol_ptrs then
    bank := 1 - ptrs_use;
    assert ptrs_state[bank] = ptrs_in_use & ptrs_set[bank] = ptrs_headers - 1
      "variance write of a pt-rs symbol reads another symbol's statistics";
  else
    kept := 0;
    for b: bank_t do
      if ptrs_state[b] = ptrs_kept then
        kept := kept + 1;
        assert ptrs_set[b] = ptrs_headers - 1
          "symbol without pt-rs misses the latest pt-rs statistics";
      end;
    end;
    assert kept <= 1 "two kept pt-rs banks";
    assert kept = 1 | ptrs_headers = 0
      "symbol without pt-rs misses the latest pt-rs statistics";
  end;
end;

procedure first_data();
var bank: bank_t;
begin
  symbol_started := true;
  if symbol_ptrs then
    bank := 1 - ptrs_use;
    if ptrs_state[ptrs_use] = ptrs_kept then
      ptrs_state[ptrs_use] := ptrs_free;
      undefine ptrs_set[ptrs_use];
    end;
    if KEEP_AT_DATA then
      ptrs_state[bank] := ptrs_kept;
    end;
  end;
end;

startstate "reset"
begin
  undefine cb_length;
  undefine cb_span;
  undefine cb_symbol;
  undefine cb_split;
  undefine cb_slot;
  undefine slot_owner;
  undefine flight;
  undefine region;
  undefine out_word;
  undefine bank_symbol;
  undefine bank_newest;
  undefine ptrs_set;
  undefine fb_beats;
  undefine replayed;
  undefine accumulated;
  undefine packet_length;
  undefine packet_release;
  undefine fed;
  undefine second_cb;
  undefine second_beat;
  undefine last_pass;
  undefine last_end;
  undefine beat;
  undefine boundaries_due;
  undefine symbol_ptrs;
  undefine symbol_started;
  symbol := -1;
  header_due := true;
  noise_due := false;
  started := 0;
  inside := false;
  write_slot := 0;
  ring_used := 0;
  in_flight := 0;
  stored[0] := 0;
  stored[1] := 0;
  owed[0] := 0;
  owed[1] := 0;
  out_full := false;
  out_pass := 0;
  out_mid := false;
  fb_cb := 0;
  fb_state := fb_idle;
  next_cb := 0;
  next_beat := 0;
  packet_cb := 0;
  packet_sent := 0;
  for b: bank_t do
    ptrs_state[b] := ptrs_free;
  end;
  ptrs_fill := 0;
  ptrs_use := 0;
  ptrs_sent := 0;
  ptrs_headers := 0;
end;

-- s_sym stream

ruleset ptrs: boolean do
  rule "header"
    header_due & (inside | started < BLOCKS) & (PTRS_SYMBOLS | !ptrs)
    & header_may_pass(ptrs)
  ==>
  begin
    symbol := symbol + 1;
    header_due := false;
    noise_due := true;
    symbol_ptrs := ptrs;
    symbol_started := false;
    if ptrs then
      assert ptrs_set[ptrs_use] = ptrs_headers "pt-rs header takes another symbol's statistics";
      if !KEEP_AT_DATA & ptrs_state[1 - ptrs_use] = ptrs_in_use then
        ptrs_state[1 - ptrs_use] := ptrs_kept;
      end;
      ptrs_state[ptrs_use] := ptrs_in_use;
      ptrs_headers := ptrs_headers + 1;
      ptrs_use := 1 - ptrs_use;
    end;
  end;
end;

rule "noise word"
  noise_due & arbiter_free() & (!NOISE_WAITS | !older_work(symbol))
==>
begin
  assert !older_work(symbol) "variance bank cleared while it holds work of an older symbol";
  check_phase();
  bank_symbol[symbol % 2] := symbol;
  undefine bank_newest[symbol % 2];
  noise_due := false;
end;

procedure data_beat(last: boolean);
var c: cb_t; slot: slot_t;
begin
  c := started - 1;
  slot := (cb_slot[c] + beat) % RING;
  assert isundefined(slot_owner[slot]) "ring slot reused before it was freed";
  if slot % 2 = 0 then
    assert isundefined(slot_owner[slot + 1]) "even slot's word rewrites a live odd slot";
  end;
  slot_owner[slot] := c;
  assert !isundefined(bank_symbol[symbol % 2]) & bank_symbol[symbol % 2] = symbol
    "first pass reads another symbol's variance";
  issue(0, c, beat, beat = cb_length[c] - 1);
  if !symbol_started then
    first_data();
  end;

  if last then
    header_due := true;
    if beat < cb_length[c] - 1 then
      if cb_span[c] = 1 then
        cb_split[c] := beat + 1;
      end;
      boundaries_due := boundaries_due - 1;
    end;
  end;

  if beat = cb_length[c] - 1 then
    inside := false;
    undefine beat;
    undefine boundaries_due;
  else
    beat := beat + 1;
  end;
  settle();
end;

-- the descriptor is taken with the block's first beat
ruleset length: length_t; span: span_t; last: boolean do
  rule "first beat"
    !header_due & !noise_due & !inside & started < BLOCKS
    & span < length & symbol + span <= SYMBOLS - 1
    & first_last_legal(length, span, last)
    & arbiter_free() & owed[0] < CREDIT & admissible(length, span)
  ==>
  var c: cb_t;
  begin
    c := started;
    cb_length[c] := length;
    cb_span[c] := span;
    cb_symbol[c] := symbol;
    cb_slot[c] := write_slot;
    write_slot := (write_slot + length) % RING;
    ring_used := ring_used + length;
    started := started + 1;
    inside := true;
    beat := 0;
    boundaries_due := span;
    data_beat(last);
  end;
end;

ruleset last: boolean do
  rule "data beat"
    !header_due & !noise_due & inside
    & arbiter_free() & owed[0] < CREDIT & last_legal(last)
  ==>
  begin
    data_beat(last);
  end;
end;

-- s_ptrs

rule "statistics"
  PTRS_SYMBOLS & ptrs_sent < SYMBOLS
  & (ptrs_state[ptrs_fill] = ptrs_free | !KEPT_UNTIL_DATA & ptrs_state[ptrs_fill] = ptrs_kept)
==>
begin
  ptrs_state[ptrs_fill] := ptrs_complete;
  ptrs_set[ptrs_fill] := ptrs_sent;
  ptrs_sent := ptrs_sent + 1;
  ptrs_fill := 1 - ptrs_fill;
end;

-- slices to reorder and m_llr

rule "arrival"
  in_flight > 0
==>
var w: word_t;
begin
  w := flight[0];
  for i: 0..2*CREDIT-2 do
    if i + 1 < in_flight then
      flight[i] := flight[i + 1];
    end;
  end;
  undefine flight[in_flight - 1];
  in_flight := in_flight - 1;
  if w.pass = out_pass & stored[w.pass] = 0 & !out_full then
    out_word := w;
    out_full := true;
    out_mid := true;
  else
    assert stored[w.pass] < CREDIT "reorder region overflow";
    region[w.pass][stored[w.pass]] := w;
    stored[w.pass] := stored[w.pass] + 1;
  end;
  settle();
end;

rule "drain"
  stored[out_pass] > 0 & !out_full
==>
begin
  out_word := region[out_pass][0];
  for i: 0..CREDIT-2 do
    if i + 1 < stored[out_pass] then
      region[out_pass][i] := region[out_pass][i + 1];
    end;
  end;
  undefine region[out_pass][stored[out_pass] - 1];
  stored[out_pass] := stored[out_pass] - 1;
  out_full := true;
  out_mid := true;
end;

rule "m_llr transfer"
  out_full & decoder_takes()
==>
var w: word_t;
begin
  w := out_word;
  assert w.pass = out_pass "m_llr word of the pass not being output";
  if !isundefined(last_end) then
    assert last_end | w.pass = last_pass "output switched pass inside a block";
  end;
  last_pass := w.pass;
  last_end := w.last;

  if w.pass = 0 then
    assert w.cb = next_cb & w.beat = next_beat "first pass out of block order";
    if w.last then
      next_cb := next_cb + 1;
      next_beat := 0;
    else
      next_beat := next_beat + 1;
    end;
  else
    assert !isundefined(fed[w.cb]) "second pass of a block without feedback";
    if w.last then
      undefine fed[w.cb];
    end;
    if isundefined(second_cb) then
      assert w.beat = 0 "second pass starts inside a block";
    elsif w.beat = 0 then
      assert w.cb > second_cb "second pass out of block order";
    else
      assert w.cb = second_cb & w.beat = second_beat + 1 "second pass out of beat order";
    end;
    second_cb := w.cb;
    second_beat := w.beat;
  end;

  owed[w.pass] := owed[w.pass] - 1;
  undefine out_word;
  out_full := false;
  if w.last then
    out_mid := false;
    if owed[1 - out_pass] > 0 then
      out_pass := 1 - out_pass;
    end;
  end;
  settle();
end;

-- s_fb

procedure feedback_beat();
var c: cb_t; s: symbol_t; last: boolean; slot: slot_t;
begin
  c := fb_cb;
  last := packet_sent + 1 = packet_length;
  if packet_release then
    finish(c);
  else
    if fb_state = fb_idle then
      fb_state := fb_receiving;
      fb_beats := 0;
      accumulated[0] := false;
      accumulated[1] := false;
    end;
    if fb_beats < cb_length[c] then
      if cb_span[c] < 2 | !SINGLE_DROPPED then
        slot := (cb_slot[c] + fb_beats) % RING;
        assert slot_owner[slot] = c "feedback reads a ring slot of another block";
        s := beat_symbol(c, fb_beats);
        assert !isundefined(bank_symbol[s % 2]) & bank_symbol[s % 2] = s
          "feedback accumulates into another symbol's bank";
        bank_newest[s % 2] := c;
        accumulated[s % 2] := true;
      end;
      fb_beats := fb_beats + 1;
    end;
    if last then
      if cb_span[c] = 2 then
        finish(c);
      else
        fb_state := fb_replay;
        undefine fb_beats;
        replayed := 0;
      end;
    end;
  end;
  if last then
    packet_cb := packet_cb + 1;
    packet_sent := 0;
    undefine packet_length;
    undefine packet_release;
  else
    packet_sent := packet_sent + 1;
  end;
end;

ruleset length: 1..MAXLEN+1; release: boolean do
  rule "packet start"
    packet_sent = 0 & packet_ready() & packet_cb = fb_cb & fb_ready()
    & (release -> length = 1) & length <= cb_length[packet_cb] + 1
  ==>
  begin
    packet_length := length;
    packet_release := release;
    if !release & cb_span[packet_cb] < 2 then
      fed[packet_cb] := true;
    end;
    feedback_beat();
    settle();
  end;
end;

rule "packet beat"
  packet_sent > 0 & fb_ready()
==>
begin
  feedback_beat();
  settle();
end;

rule "replay"
  fb_state = fb_replay & arbiter_free() & owed[1] < CREDIT
==>
var c: cb_t; s: symbol_t; slot: slot_t;
begin
  c := fb_cb;
  slot := (cb_slot[c] + replayed) % RING;
  assert slot_owner[slot] = c "replay reads a ring slot of another block";
  s := beat_symbol(c, replayed);
  assert !isundefined(bank_symbol[s % 2]) & bank_symbol[s % 2] = s
    "replay reads another symbol's variance";
  if accumulated[s % 2] then
    assert !isundefined(bank_newest[s % 2]) & bank_newest[s % 2] = c
      "replay misses its own accumulation or uses a later block's";
  elsif !isundefined(bank_newest[s % 2]) then
    assert bank_newest[s % 2] < c "replay uses a later block's accumulation";
  end;
  issue(1, c, replayed, replayed = cb_length[c] - 1);
  if replayed = cb_length[c] - 1 then
    finish(c);
  else
    replayed := replayed + 1;
  end;
  settle();
end;

invariant "tracker within its entries"
  started - fb_cb <= ENTRIES;

invariant "decoder buffer within its size"
  next_cb - packet_cb <= DECODER_BUFFER;

-- with deadlock detection on, a state that is not done must enable a rule
rule "run finished"
  done()
==>
begin
end;
