-- ============================================================================
-- ilb_pipeline.m
-- Resequencer write, presence and release pipeline by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  DOMAINS        : 3;
  WINDOW         : 2;
  SEQ_MODULUS    : 4;
  WORDS          : 6;
  EGRESS_ENTRIES : 2;

  -- Each switch below, flipped, brings back one counterexample.
  PRESENCE_WITH_SECOND_HALF : true;
  WRITE_AFTER_CHECK         : true;
  STALL_SEES_EGRESS_POP     : true;

  -- Out-of-window flits reach the resequencer only through a fault.
  OUT_OF_WINDOW_FLITS       : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  domain_t  : 0..DOMAINS-1;
  seq_t     : 0..SEQ_MODULUS-1;
  slot_t    : 0..WINDOW-1;
  address_t : 0..WORDS-1;
  offset_t  : 0..WINDOW;

  half_t : record
    valid    : boolean;
    accepted : boolean;
    domain   : domain_t;
    seq      : seq_t;
  end;

  word_t : record
    domain : domain_t;
    seq    : seq_t;
  end;

  read_t : record
    valid : boolean;
    low   : word_t;
    high  : word_t;
  end;

  egress_t : record
    count   : 0..EGRESS_ENTRIES;
    entries : array [0..EGRESS_ENTRIES-1] of word_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- write pipeline and SRAMs (0 and 1 hold the low half, 2 and 3 the high)
  second_half : half_t;
  sram_low    : array [address_t] of word_t;
  sram_high   : array [address_t] of word_t;

  -- window tables
  presence    : array [domain_t] of array [slot_t] of boolean;
  head        : array [domain_t] of seq_t;
  last_pick   : domain_t;

  -- read and egress
  read_data   : read_t;
  egress      : egress_t;

  -- checkers
  issued      : array [domain_t] of array [slot_t] of boolean;
  expected    : array [domain_t] of seq_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function address(d : domain_t; s : seq_t) : address_t;
begin
  return d * WINDOW + s % WINDOW;
end;

function window_offset(d : domain_t; s : seq_t) : seq_t;
begin
  return (s + SEQ_MODULUS - head[d]) % SEQ_MODULUS;
end;

function head_present(d : domain_t) : boolean;
begin
  return presence[d][head[d] % WINDOW];
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  second_half.valid := false;
  undefine second_half.accepted;
  undefine second_half.domain;
  undefine second_half.seq;
  undefine sram_low;
  undefine sram_high;
  for d : domain_t do
    head[d] := 0;
    expected[d] := 0;
    for s : slot_t do
      presence[d][s] := false;
      issued[d][s] := false;
    end;
  end;
  last_pick := DOMAINS-1;
  read_data.valid := false;
  undefine read_data.low;
  undefine read_data.high;
  egress.count := 0;
  undefine egress.entries;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- Inputs: a first half arrives (arrive, of domain d at window offset k) and
-- the egress port is ready or not. Offset WINDOW is an out-of-window flit.
ruleset arrive : boolean; d : domain_t; k : offset_t; ready : boolean do
  rule "core cycle"
    (arrive | (d = 0 & k = 0))
    & (!arrive | k < WINDOW | OUT_OF_WINDOW_FLITS)
    & (!arrive | k = WINDOW | !issued[d][(head[d] + k) % WINDOW])
  ==>
  var
    first       : half_t;
    next_second : half_t;
    pop         : boolean;
    occupancy   : 0..EGRESS_ENTRIES + 1;
    release     : boolean;
    pick        : domain_t;
    candidate   : domain_t;
    found       : boolean;
    read_address: address_t;
    next_read   : read_t;
  begin
    -- first half and its window check
    undefine first;
    first.valid := arrive;
    if arrive then
      first.domain := d;
      first.seq := (head[d] + k) % SEQ_MODULUS;
      first.accepted := window_offset(d, first.seq) < WINDOW
                        & !presence[d][first.seq % WINDOW];
      if k < WINDOW then
        assert first.accepted "legal flit dropped";
        issued[d][first.seq % WINDOW] := true;
      else
        assert !first.accepted "out-of-window flit accepted";
      end;
    end;

    -- egress pop
    pop := egress.count > 0 & ready;
    if pop then
      assert egress.entries[0].seq = expected[egress.entries[0].domain]
        "egress out of order";
      expected[egress.entries[0].domain] :=
        (expected[egress.entries[0].domain] + 1) % SEQ_MODULUS;
    end;

    -- release loop: head lookup, round-robin pick, pointer advance, read
    occupancy := egress.count + (read_data.valid ? 1 : 0);
    if STALL_SEES_EGRESS_POP then
      release := occupancy - (pop ? 1 : 0) <= EGRESS_ENTRIES - 1;
    else
      release := occupancy <= EGRESS_ENTRIES;
    end;
    found := false;
    undefine pick;
    for step := 1 to DOMAINS do
      candidate := (last_pick + step) % DOMAINS;
      if !found & head_present(candidate) then
        found := true;
        pick := candidate;
      end;
    end;
    release := release & found;

    undefine next_read;
    next_read.valid := release;
    if release then
      read_address := address(pick, head[pick]);
      assert !isundefined(sram_high[read_address].seq)
        "release read a word before its second half was written";
      assert sram_low[read_address].seq = head[pick]
             & sram_low[read_address].domain = pick
             & sram_high[read_address].seq = head[pick]
             & sram_high[read_address].domain = pick
        "release read the wrong flit";
      next_read.low := sram_low[read_address];
      next_read.high := sram_high[read_address];
    end;

    -- edge: egress buffer
    if pop then
      for i := 0 to EGRESS_ENTRIES-1 do
        if i + 1 < EGRESS_ENTRIES then
          egress.entries[i] := egress.entries[i+1];
        end;
      end;
      undefine egress.entries[EGRESS_ENTRIES-1];
      egress.count := egress.count - 1;
    end;
    if read_data.valid then
      assert egress.count < EGRESS_ENTRIES "egress buffer overflow";
      assert read_data.low = read_data.high "halves of two flits";
      egress.entries[egress.count] := read_data.low;
      egress.count := egress.count + 1;
    end;
    read_data := next_read;

    -- edge: window tables
    if release then
      presence[pick][head[pick] % WINDOW] := false;
      issued[pick][head[pick] % WINDOW] := false;
      undefine sram_low[address(pick, head[pick])];
      undefine sram_high[address(pick, head[pick])];
      head[pick] := (head[pick] + 1) % SEQ_MODULUS;
      last_pick := pick;
    end;

    -- edge: second half, SRAMs 2 and 3, presence
    if second_half.valid & second_half.accepted then
      sram_high[address(second_half.domain, second_half.seq)].domain
        := second_half.domain;
      sram_high[address(second_half.domain, second_half.seq)].seq
        := second_half.seq;
      if PRESENCE_WITH_SECOND_HALF then
        presence[second_half.domain][second_half.seq % WINDOW] := true;
      end;
    end;

    -- edge: first half, SRAMs 0 and 1
    if first.valid & (first.accepted | !WRITE_AFTER_CHECK) then
      sram_low[address(first.domain, first.seq)].domain := first.domain;
      sram_low[address(first.domain, first.seq)].seq := first.seq;
    end;
    if first.valid & first.accepted & !PRESENCE_WITH_SECOND_HALF then
      presence[first.domain][first.seq % WINDOW] := true;
    end;

    next_second := first;
    if !first.valid | !first.accepted then
      undefine next_second;
      next_second.valid := false;
    end;
    second_half := next_second;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "presence matches the SRAM words and the window"
  forall d : domain_t do
    forall s : slot_t do
      presence[d][s] ->
        (issued[d][s]
         & !isundefined(sram_low[d * WINDOW + s].seq)
         & sram_low[d * WINDOW + s].seq % WINDOW = s
         & sram_low[d * WINDOW + s].domain = d
         & (sram_low[d * WINDOW + s].seq + SEQ_MODULUS - head[d])
             % SEQ_MODULUS < WINDOW)
    end
  end;

invariant "egress order follows the heads"
  forall d : domain_t do
    (head[d] + SEQ_MODULUS - expected[d]) % SEQ_MODULUS <= EGRESS_ENTRIES + 1
  end;

liveness "pipeline drains"
  second_half.valid = false
  & read_data.valid = false
  & egress.count = 0
  & forall d : domain_t do
      forall s : slot_t do
        !issued[d][s]
      end
    end;
