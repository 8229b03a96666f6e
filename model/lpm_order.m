-- ============================================================================
-- lpm_order.m
-- Hold queues and release order, message model
-- ============================================================================

const
  ENTRIES      : 2;
  ROWS         : 2;
  MAX_LENGTH   : 2;
  PARTNER_HDR  : 1;
  PARTNER_DATA : 2;

type
  class_t     : enum { P, NP, CPL };
  entry_t     : 0..ENTRIES-1;
  row_t       : 0..ROWS-1;
  length_t    : 0..MAX_LENGTH;
  id_t        : scalarset(2);
  state_t     : enum { FREE, FILLING, READY };
  row_state_t : enum { EMPTY, WRITTEN };

  -- NP and CPL entries use tag. The older field is kept for checking only.
  tlp_t : record
    state  : state_t;
    ro     : boolean;
    ido    : boolean;
    id     : id_t;
    length : length_t;
    tag    : array[entry_t] of boolean;
    older  : array[entry_t] of boolean;
  end;

  row_rec_t : record
    state : row_state_t;
    owner : entry_t;
  end;

var
  queue     : array[class_t] of array[entry_t] of tlp_t;
  head      : array[class_t] of entry_t;
  tail      : array[class_t] of entry_t;
  rows      : array[row_t] of row_rec_t;
  write_row : row_t;
  read_row  : row_t;

  ingress : record
    busy  : boolean;
    entry : entry_t;
    left  : length_t;
  end;

  egress : record
    busy  : boolean;
    entry : entry_t;
    left  : length_t;
  end;

  core_hdr     : array[class_t] of 0..ENTRIES;
  core_data    : 0..ROWS;
  credit_hdr   : array[class_t] of 0..PARTNER_HDR;
  credit_data  : 0..PARTNER_DATA;
  partner_hdr  : array[class_t] of 0..PARTNER_HDR;
  partner_data : 0..PARTNER_DATA;

  -- The partner may withhold its non-posted credits for ever, to show that
  -- posted requests and completions still drain.
  withheld : boolean;

-- ----------------------------------------------------------------------------
-- Ordering rule
-- ----------------------------------------------------------------------------

function MayPass(c : class_t; t : tlp_t; posted_id : id_t) : boolean;
begin
  if c = CPL & t.ro then
    return true;
  end;
  if t.ido then
    return t.id != posted_id;
  end;
  return false;
end;

function TagEmpty(c : class_t; e : entry_t) : boolean;
begin
  return forall k : entry_t do !queue[c][e].tag[k] end;
end;

function Occupied(c : class_t) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if queue[c][e].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function RowsHeld() : 0..ROWS+MAX_LENGTH;
var n : 0..ROWS+MAX_LENGTH;
begin
  n := 0;
  for r : row_t do
    if rows[r].state = WRITTEN then
      n := n + 1;
    end;
  end;
  if ingress.busy then
    n := n + ingress.left;
  end;
  return n;
end;

procedure ClearEntry(var t : tlp_t);
begin
  undefine t;
  t.state := FREE;
end;

-- ----------------------------------------------------------------------------
-- Switch core
-- ----------------------------------------------------------------------------

procedure CoreReceiveHeaderCredit(c : class_t);
begin
  if core_hdr[c] = ENTRIES then
    error "header credit returned beyond the advertised count";
  end;
  core_hdr[c] := core_hdr[c] + 1;
end;

procedure CoreReceiveDataCredit();
begin
  if core_data = ROWS then
    error "data credit returned beyond the advertised count";
  end;
  core_data := core_data + 1;
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------

procedure ReceiveHeader(c : class_t; var t : tlp_t);
var e : entry_t;
begin
  if ingress.busy then
    error "header arrived inside another TLP";
  end;

  e := tail[c];
  switch queue[c][e].state
  case FREE:
    for k : entry_t do
      t.older[k] := queue[P][k].state != FREE;
      if c != P then
        t.tag[k] := queue[P][k].state != FREE & !MayPass(c, t, queue[P][k].id);
      end;
    end;

    if t.length = 0 then
      t.state := READY;
    else
      t.state := FILLING;
      ingress.busy  := true;
      ingress.entry := e;
      ingress.left  := t.length;
    end;
    queue[c][e] := t;
    tail[c] := (e + 1) % ENTRIES;
  else
    error "header arrived for an entry still in use";
  end;
end;

procedure ReceiveData();
var e : entry_t; r : row_t;
begin
  if !ingress.busy then
    error "payload beat arrived outside a TLP";
  end;
  e := ingress.entry;
  r := write_row;

  switch queue[P][e].state
  case FILLING:
  else
    error "payload beat for an entry that is not being filled";
  end;

  switch rows[r].state
  case EMPTY:
    rows[r].state := WRITTEN;
    rows[r].owner := e;
    write_row := (r + 1) % ROWS;
  else
    error "payload row written before it was read";
  end;

  ingress.left := ingress.left - 1;
  if ingress.left = 0 then
    queue[P][e].state := READY;
    undefine ingress;
    ingress.busy := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Link partner
-- ----------------------------------------------------------------------------

procedure PartnerReceiveTlp(c : class_t; length : length_t);
begin
  if partner_hdr[c] = PARTNER_HDR then
    error "receiver overflow, header";
  end;
  if partner_data + length > PARTNER_DATA then
    error "receiver overflow, data";
  end;
  partner_hdr[c] := partner_hdr[c] + 1;
  partner_data   := partner_data + length;
end;

procedure ReceiveHeaderGrant(c : class_t);
begin
  if credit_hdr[c] = PARTNER_HDR then
    error "header credit granted beyond the partner's buffer";
  end;
  credit_hdr[c] := credit_hdr[c] + 1;
end;

procedure ReceiveDataGrant();
begin
  if credit_data = PARTNER_DATA then
    error "data credit granted beyond the partner's buffer";
  end;
  credit_data := credit_data + 1;
end;

-- ----------------------------------------------------------------------------
-- Release
-- ----------------------------------------------------------------------------

function Eligible(c : class_t) : boolean;
var e : entry_t;
begin
  e := head[c];
  if queue[c][e].state != READY then
    return false;
  end;
  if c = P then
    return credit_hdr[P] >= 1 & credit_data >= queue[P][e].length;
  end;
  return TagEmpty(c, e) & credit_hdr[c] >= 1;
end;

procedure CheckOrder(c : class_t; e : entry_t);
begin
  for k : entry_t do
    if queue[c][e].older[k] & queue[P][k].state != FREE then
      if c = P then
        error "posted request passed an earlier posted request";
      elsif !MayPass(c, queue[c][e], queue[P][k].id) then
        error "request or completion passed an earlier posted request";
      end;
    end;
  end;
end;

procedure Release(c : class_t);
var e : entry_t; length : length_t;
begin
  e := head[c];
  CheckOrder(c, e);

  length := 0;
  if c = P then
    length := queue[P][e].length;
    credit_data := credit_data - length;
    egress.busy  := true;
    egress.entry := e;
    egress.left  := length;
  end;
  credit_hdr[c] := credit_hdr[c] - 1;
  PartnerReceiveTlp(c, length);

  -- Header row read, so its credit goes back now
  ClearEntry(queue[c][e]);
  head[c] := (e + 1) % ENTRIES;
  CoreReceiveHeaderCredit(c);

  if c = P then
    for d : class_t do
      for i : entry_t do
        if queue[d][i].state != FREE then
          queue[d][i].older[e] := false;
          if d != P then
            queue[d][i].tag[e] := false;
          end;
        end;
      end;
    end;
  end;
end;

procedure ReadRow();
var r : row_t;
begin
  r := read_row;
  switch rows[r].state
  case WRITTEN:
    if rows[r].owner != egress.entry then
      error "payload row of another TLP released";
    end;
    undefine rows[r];
    rows[r].state := EMPTY;
    read_row := (r + 1) % ROWS;
    CoreReceiveDataCredit();
  else
    error "payload row read before it was written";
  end;

  egress.left := egress.left - 1;
  if egress.left = 0 then
    undefine egress;
    egress.busy := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------------

procedure Reset();
begin
  for c : class_t do
    for e : entry_t do
      ClearEntry(queue[c][e]);
    end;
    head[c]        := 0;
    tail[c]        := 0;
    core_hdr[c]    := ENTRIES;
    credit_hdr[c]  := PARTNER_HDR;
    partner_hdr[c] := 0;
  end;
  for r : row_t do
    undefine rows[r];
    rows[r].state := EMPTY;
  end;
  write_row    := 0;
  read_row     := 0;
  core_data    := ROWS;
  credit_data  := PARTNER_DATA;
  partner_data := 0;
  undefine ingress;
  ingress.busy := false;
  undefine egress;
  egress.busy := false;
end;

startstate "all credits granted"
begin
  Reset();
  withheld := false;
end;

startstate "non-posted credits withheld"
begin
  Reset();
  withheld := true;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- Posted writes carry one or two rows, requests and completions none.
-- Relaxed ordering is taken on completions, ID-based ordering on requests.
ruleset c : class_t; attribute : boolean; id : id_t; length : length_t do
  rule "switch core sends a header"
    !ingress.busy
    & core_hdr[c] > 0
    & (c = P -> length > 0 & core_data >= length & !attribute)
    & (c != P -> length = 0)
  ==>
  var t : tlp_t;
  begin
    undefine t;
    t.length := length;
    if c = P then
      t.id := id;
    else
      t.ro  := c = CPL & attribute;
      t.ido := c = NP & attribute;
      if t.ido then
        t.id := id;
      end;
    end;

    core_hdr[c] := core_hdr[c] - 1;
    if c = P then
      core_data := core_data - length;
    end;
    ReceiveHeader(c, t);
  end;
end;

rule "switch core sends a payload beat"
  ingress.busy
==>
begin
  ReceiveData();
end;

ruleset c : class_t do
  rule "release engine picks a head"
    !egress.busy & Eligible(c)
  ==>
  begin
    if c = P then
      cover "posted passes a waiting request"
        queue[NP][head[NP]].state = READY;
      cover "posted passes a waiting completion"
        queue[CPL][head[CPL]].state = READY;
    else
      cover "request or completion passes a queued posted request"
        exists k : entry_t do
          queue[c][head[c]].older[k] & queue[P][k].state != FREE
        end;
    end;
    if c = CPL then
      cover "completion passes a waiting request"
        queue[NP][head[NP]].state = READY;
    end;
    Release(c);
  end;

  rule "link partner frees a TLP"
    partner_hdr[c] > 0 & !(withheld & c = NP)
  ==>
  begin
    partner_hdr[c] := partner_hdr[c] - 1;
    ReceiveHeaderGrant(c);
    if c = P then
      while partner_data > 0 do
        partner_data := partner_data - 1;
        ReceiveDataGrant();
      end;
    end;
  end;
end;

rule "egress reads a payload row"
  egress.busy
==>
begin
  ReadRow();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

ruleset c : class_t do
  invariant "ingress header credits match free entries"
    core_hdr[c] + Occupied(c) = ENTRIES;

  invariant "egress header credits match the partner's free buffer"
    credit_hdr[c] + partner_hdr[c] = PARTNER_HDR;
end;

-- An excess of data credits is left to the row-overwrite error, which shows
-- its effect.
invariant "no ingress data credit is lost"
  core_data + RowsHeld() >= ROWS;

invariant "egress data credits match the partner's free buffer"
  credit_data + partner_data = PARTNER_DATA;

liveness "queues drain"
  (forall e : entry_t do queue[P][e].state = FREE end)
  & (withheld | forall e : entry_t do queue[NP][e].state = FREE end)
  & (forall e : entry_t do queue[CPL][e].state = FREE end);
