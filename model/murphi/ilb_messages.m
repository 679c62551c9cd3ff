-- ============================================================================
-- ilb_messages.m
-- Message protocol of selector, links and resequencer
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINKS            : 2;
  DOMAINS          : 2;
  PORTS            : 2;
  WINDOW           : 2;
  LINK_CREDITS     : 1;
  SEQ_MODULUS      : 4;
  TOTAL_MODULUS    : 4;
  CREDIT_MODULUS   : 2;
  FORWARD_DEPTH    : 2;
  RETURN_DEPTH     : 1;

  -- Each switch below, flipped, brings back one counterexample.
  SELECTOR_CREDIT_ONLY : true;
  ACCEPT_AHEAD_ONLY    : true;
  TOTAL_DELAY_BOUNDED  : true;

  -- Every CRC error is a link fault, recovered by core reset, so no flit is
  -- lost here. Set true, credit-only flits on the return links can be lost.
  RETURN_LOSS          : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  link_t   : 0..LINKS-1;
  domain_t : 0..DOMAINS-1;
  port_t   : 0..PORTS-1;
  seq_t    : 0..SEQ_MODULUS-1;
  total_t  : 0..TOTAL_MODULUS-1;
  credit_t : 0..CREDIT_MODULUS-1;
  slot_t   : 0..WINDOW-1;

  data_flit_t : record
    domain : domain_t;
    seq    : seq_t;
  end;

  return_flit_t : record
    window_valid : boolean;
    domain       : domain_t;
    total        : total_t;
    link_total   : credit_t;
  end;

  forward_t : record
    count : 0..FORWARD_DEPTH;
    flits : array [0..FORWARD_DEPTH-1] of data_flit_t;
  end;

  return_t : record
    count : 0..RETURN_DEPTH;
    flits : array [0..RETURN_DEPTH-1] of return_flit_t;
  end;

  fifo_t : record
    count : 0..LINK_CREDITS;
    flits : array [0..LINK_CREDITS-1] of data_flit_t;
  end;

  entry_t : record
    valid : boolean;
    seq   : seq_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- ingress heads
  head_valid     : array [port_t] of boolean;
  head_domain    : array [port_t] of domain_t;

  -- selector on the sending die
  next_seq       : array [domain_t] of seq_t;
  stored_total   : array [domain_t] of total_t;
  credits_sent   : array [link_t] of credit_t;
  credits_total  : array [link_t] of credit_t;

  -- links
  forward        : array [link_t] of forward_t;
  returning      : array [link_t] of return_t;

  -- receiving die
  fifo           : array [link_t] of fifo_t;
  popped         : array [link_t] of credit_t;
  window_head    : array [domain_t] of seq_t;
  window         : array [domain_t] of array [slot_t] of entry_t;
  released       : array [domain_t] of total_t;
  total_pending  : array [domain_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function outstanding(d : domain_t) : 0..TOTAL_MODULUS-1;
begin
  return (next_seq[d] + SEQ_MODULUS - stored_total[d]) % TOTAL_MODULUS;
end;

function credits_in_use(l : link_t) : credit_t;
begin
  return (credits_sent[l] + CREDIT_MODULUS - credits_total[l]) % CREDIT_MODULUS;
end;

function flits_held(d : domain_t) : 0..8;
var
  count : 0..8;
begin
  count := 0;
  for l : link_t do
    for i := 0 to FORWARD_DEPTH-1 do
      if i < forward[l].count & forward[l].flits[i].domain = d then
        count := count + 1;
      end;
    end;
    for i := 0 to LINK_CREDITS-1 do
      if i < fifo[l].count & fifo[l].flits[i].domain = d then
        count := count + 1;
      end;
    end;
  end;
  for s : slot_t do
    if window[d][s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A total still on a link may be passed by fewer than WINDOW releases.
function release_allowed(d : domain_t) : boolean;
begin
  if !TOTAL_DELAY_BOUNDED then
    return true;
  end;
  for l : link_t do
    for i := 0 to RETURN_DEPTH-1 do
      if i < returning[l].count
         & returning[l].flits[i].window_valid
         & returning[l].flits[i].domain = d
         & (released[d] + TOTAL_MODULUS - returning[l].flits[i].total)
             % TOTAL_MODULUS >= WINDOW - 1 then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure send_return(l : link_t; window_valid : boolean; d : domain_t);
var
  flit : return_flit_t;
begin
  assert returning[l].count < RETURN_DEPTH "return channel overflow";
  undefine flit;
  flit.window_valid := window_valid;
  flit.link_total := popped[l];
  if window_valid then
    flit.domain := d;
    flit.total := released[d];
  end;
  returning[l].flits[returning[l].count] := flit;
  returning[l].count := returning[l].count + 1;
end;

procedure drop_return(l : link_t);
begin
  for i := 0 to RETURN_DEPTH-1 do
    if i + 1 < RETURN_DEPTH then
      returning[l].flits[i] := returning[l].flits[i+1];
    end;
  end;
  undefine returning[l].flits[RETURN_DEPTH-1];
  returning[l].count := returning[l].count - 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for p : port_t do
    head_valid[p] := false;
    undefine head_domain[p];
  end;
  for d : domain_t do
    next_seq[d] := 0;
    stored_total[d] := 0;
    window_head[d] := 0;
    released[d] := 0;
    total_pending[d] := false;
    for s : slot_t do
      window[d][s].valid := false;
      undefine window[d][s].seq;
    end;
  end;
  for l : link_t do
    credits_sent[l] := 0;
    credits_total[l] := 0;
    popped[l] := 0;
    forward[l].count := 0;
    undefine forward[l].flits;
    returning[l].count := 0;
    undefine returning[l].flits;
    fifo[l].count := 0;
    undefine fifo[l].flits;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------

ruleset p : port_t; d : domain_t do
  rule "fabric offers a flit"
    !head_valid[p]
  ==>
  begin
    head_valid[p] := true;
    head_domain[p] := d;
  end;
end;

-- ----------------------------------------------------------------------------
-- Selector
-- ----------------------------------------------------------------------------

-- Any eligible link may be picked, which covers the least-loaded choice.
ruleset p : port_t; l : link_t do
  rule "selector stamps and sends"
    head_valid[p]
    & outstanding(head_domain[p]) < WINDOW
    & credits_in_use(l) < LINK_CREDITS
    & forward[l].count < FORWARD_DEPTH
  ==>
  var
    d : domain_t;
  begin
    d := head_domain[p];
    forward[l].flits[forward[l].count].domain := d;
    forward[l].flits[forward[l].count].seq := next_seq[d];
    forward[l].count := forward[l].count + 1;
    next_seq[d] := (next_seq[d] + 1) % SEQ_MODULUS;
    credits_sent[l] := (credits_sent[l] + 1) % CREDIT_MODULUS;
    head_valid[p] := false;
    undefine head_domain[p];
  end;
end;

ruleset l : link_t do
  rule "selector takes a returned header"
    returning[l].count > 0
  ==>
  var
    flit  : return_flit_t;
    ahead : 0..TOTAL_MODULUS-1;
  begin
    flit := returning[l].flits[0];
    drop_return(l);

    -- link credit total
    assert (flit.link_total + CREDIT_MODULUS - credits_total[l]) % CREDIT_MODULUS
           <= credits_in_use(l) "link credit total ahead of flits sent";
    credits_total[l] := flit.link_total;

    -- window total
    if flit.window_valid then
      ahead := (flit.total + TOTAL_MODULUS - stored_total[flit.domain])
               % TOTAL_MODULUS;
      if !ACCEPT_AHEAD_ONLY | (ahead >= 1 & ahead <= WINDOW) then
        stored_total[flit.domain] := flit.total;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Receiving partition
-- ----------------------------------------------------------------------------

ruleset l : link_t do
  rule "flit arrives at receive FIFO"
    forward[l].count > 0
  ==>
  begin
    assert fifo[l].count < LINK_CREDITS "receive FIFO overflow";
    fifo[l].flits[fifo[l].count] := forward[l].flits[0];
    fifo[l].count := fifo[l].count + 1;
    for i := 0 to FORWARD_DEPTH-1 do
      if i + 1 < FORWARD_DEPTH then
        forward[l].flits[i] := forward[l].flits[i+1];
      end;
    end;
    undefine forward[l].flits[FORWARD_DEPTH-1];
    forward[l].count := forward[l].count - 1;
  end;

  -- The partition sends headers back to back, so a changed total always
  -- goes out. Only those that carry news are modelled.
  rule "partition returns link credit total"
    popped[l] != credits_total[l]
    & returning[l].count < RETURN_DEPTH
    & !(returning[l].count > 0
        & returning[l].flits[returning[l].count-1].link_total = popped[l])
  ==>
  begin
    send_return(l, false, 0);
  end;

  rule "return flit lost to a CRC error"
    RETURN_LOSS & returning[l].count > 0
  ==>
  begin
    drop_return(l);
  end;
end;

-- ----------------------------------------------------------------------------
-- Resequencer
-- ----------------------------------------------------------------------------

-- Any link with a waiting flit may be granted, which covers round-robin.
ruleset l : link_t do
  rule "grant writes the window"
    fifo[l].count > 0
  ==>
  var
    flit   : data_flit_t;
    offset : seq_t;
  begin
    flit := fifo[l].flits[0];
    for i := 0 to LINK_CREDITS-1 do
      if i + 1 < LINK_CREDITS then
        fifo[l].flits[i] := fifo[l].flits[i+1];
      end;
    end;
    undefine fifo[l].flits[LINK_CREDITS-1];
    fifo[l].count := fifo[l].count - 1;
    popped[l] := (popped[l] + 1) % CREDIT_MODULUS;

    offset := (flit.seq + SEQ_MODULUS - window_head[flit.domain]) % SEQ_MODULUS;
    assert offset < WINDOW "flit outside the window dropped";
    assert !window[flit.domain][flit.seq % WINDOW].valid "duplicate flit dropped";
    window[flit.domain][flit.seq % WINDOW].valid := true;
    window[flit.domain][flit.seq % WINDOW].seq := flit.seq;
  end;
end;

-- Egress back-pressure is a release that has not fired yet.
ruleset d : domain_t do
  rule "release in order"
    window[d][window_head[d] % WINDOW].valid
    & release_allowed(d)
  ==>
  begin
    assert window[d][window_head[d] % WINDOW].seq = window_head[d]
      "released flit is not the head";
    window[d][window_head[d] % WINDOW].valid := false;
    undefine window[d][window_head[d] % WINDOW].seq;
    window_head[d] := (window_head[d] + 1) % SEQ_MODULUS;
    released[d] := (released[d] + 1) % TOTAL_MODULUS;
    total_pending[d] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Window totals from the receiving die's selector
-- ----------------------------------------------------------------------------

-- The receiving die sends no data here, so every total rides in a
-- credit-only flit.
ruleset l : link_t; d : domain_t do
  rule "selector sends a pending total"
    SELECTOR_CREDIT_ONLY
    & total_pending[d]
    & returning[l].count < RETURN_DEPTH
  ==>
  begin
    send_return(l, true, d);
    total_pending[d] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "selector holds at the window"
  forall d : domain_t do
    outstanding(d) <= WINDOW
  end;

invariant "no flit lost and window bound kept"
  forall d : domain_t do
    flits_held(d) = (next_seq[d] + SEQ_MODULUS - window_head[d]) % SEQ_MODULUS
    & flits_held(d) <= WINDOW
  end;

invariant "link credit bound"
  forall l : link_t do
    credits_in_use(l) <= LINK_CREDITS
    & forward[l].count + fifo[l].count
      = (credits_sent[l] + CREDIT_MODULUS - popped[l]) % CREDIT_MODULUS
  end;

liveness "every domain can send again"
  forall d : domain_t do
    outstanding(d) < WINDOW
  end;

liveness "every flit can be released"
  forall d : domain_t do
    next_seq[d] = window_head[d]
  end;
