-- ============================================================================
-- lpm_pick.m
-- Release pick pipeline, cycle by cycle
-- ============================================================================

const
  ENTRIES      : 2;
  PARTNER_HDR  : 2;
  PARTNER_DATA : 1;
  WAIT_LIMIT   : 4;

type
  class_t     : enum { P, NP, CPL };
  entry_t     : 0..ENTRIES-1;
  length_t    : 0..1;
  id_t        : scalarset(2);
  attribute_t : enum { STRICT, RELAXED, ID_BASED };
  mix_t       : enum { REQUESTS, COMPLETIONS, ALL_CLASSES };

  -- Beat on the switch-core stream in one cycle
  beat_t : enum { IDLE, DATA, P_MESSAGE, P_WRITE, NP_READ, NP_READ_IDO,
                  CPL_PLAIN, CPL_RO, CPL_IDO };

  -- Credit returned by the link partner in one cycle
  grant_t : enum { NO_GRANT, P_HEADER, P_DATA, NP_HEADER, CPL_HEADER };

  -- Posted slots use id, NP and CPL entries tag and tag_empty. The must
  -- and older fields are kept for checking only.
  entry_rec_t : record
    valid     : boolean;
    ready     : boolean;
    length    : length_t;
    id        : id_t;
    tag       : array[entry_t] of boolean;
    tag_empty : boolean;
    must      : array[entry_t] of boolean;
    older     : array[entry_t] of boolean;
  end;

var
  queue        : array[class_t] of array[entry_t] of entry_rec_t;
  head         : array[class_t] of entry_t;
  tail         : array[class_t] of entry_t;

  -- Credit bits registered a cycle ahead
  cover_head   : array[class_t] of boolean;
  cover_next   : array[class_t] of boolean;

  picked       : boolean;
  picked_class : class_t;
  last_winner  : class_t;
  egress_data  : boolean;

  filling      : boolean;
  fill_entry   : entry_t;

  write_valid  : boolean;
  write_class  : class_t;
  write_entry  : entry_t;
  write_last   : boolean;

  core_hdr     : array[class_t] of 0..ENTRIES;
  advertised   : array[class_t] of 1..PARTNER_HDR;
  infinite     : array[class_t] of boolean;
  credit_hdr   : array[class_t] of 0..PARTNER_HDR;
  partner_hdr  : array[class_t] of 0..PARTNER_HDR;
  credit_data  : 0..PARTNER_DATA;
  partner_data : 0..PARTNER_DATA;

  -- Checking only
  mix          : mix_t;
  waited       : array[class_t] of 0..WAIT_LIMIT;

-- ----------------------------------------------------------------------------
-- Beats and grants
-- ----------------------------------------------------------------------------

function IsHeader(b : beat_t) : boolean;
begin
  return b != IDLE & b != DATA;
end;

function BeatClass(b : beat_t) : class_t;
begin
  switch b
  case P_MESSAGE, P_WRITE:
    return P;
  case NP_READ, NP_READ_IDO:
    return NP;
  else
    return CPL;
  end;
end;

function BeatAttribute(b : beat_t) : attribute_t;
begin
  switch b
  case CPL_RO:
    return RELAXED;
  case NP_READ_IDO, CPL_IDO:
    return ID_BASED;
  else
    return STRICT;
  end;
end;

function BeatLength(b : beat_t) : length_t;
begin
  if b = P_WRITE then
    return 1;
  end;
  return 0;
end;

function UsesId(b : beat_t) : boolean;
begin
  return b = P_MESSAGE | b = P_WRITE | b = NP_READ_IDO | b = CPL_IDO;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function NextClass(c : class_t) : class_t;
begin
  switch c
  case P:  return NP;
  case NP: return CPL;
  else     return P;
  end;
end;

function MayPass(attribute : attribute_t; id : id_t; posted_id : id_t)
  : boolean;
begin
  switch attribute
  case RELAXED:
    return true;
  case ID_BASED:
    return id != posted_id;
  else
    return false;
  end;
end;

function TagIsEmpty(c : class_t; e : entry_t) : boolean;
begin
  return forall k : entry_t do !queue[c][e].tag[k] end;
end;

function Occupied(c : class_t) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if queue[c][e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function HeadersCover(c : class_t; count : 1..2) : boolean;
begin
  return infinite[c] | credit_hdr[c] >= count;
end;

function DataCovers(c : class_t; length : length_t) : boolean;
begin
  return c != P | credit_data >= length;
end;

procedure ClearEntry(var t : entry_rec_t);
begin
  undefine t;
  t.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Pick
-- ----------------------------------------------------------------------------

-- After a pick of this class the head pointer has already moved on, so the
-- second credit bit covers the new head.
function CreditBit(c : class_t) : boolean;
begin
  if picked & picked_class = c then
    return cover_next[c];
  end;
  return cover_head[c];
end;

function HeadReady(c : class_t) : boolean;
begin
  return queue[c][head[c]].valid & queue[c][head[c]].ready;
end;

function Eligible(c : class_t) : boolean;
begin
  return HeadReady(c)
         & (c = P | queue[c][head[c]].tag_empty)
         & CreditBit(c);
end;

-- Eligible on the live tag and counters rather than the registered bits
function CouldGo(c : class_t) : boolean;
begin
  return HeadReady(c)
         & (c = P | TagIsEmpty(c, head[c]))
         & HeadersCover(c, 1)
         & DataCovers(c, queue[c][head[c]].length);
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure Cycle(beat : beat_t; id : id_t; grant : grant_t);
var
  pick         : boolean;
  winner       : class_t;
  candidate    : class_t;
  picked_entry : entry_t;
  length       : length_t;
  released     : boolean;
  slot         : entry_t;
  load_head    : array[class_t] of boolean;
  load_next    : array[class_t] of boolean;
  could_go     : array[class_t] of boolean;
  posted_live  : array[entry_t] of boolean;
  posted_id    : array[entry_t] of id_t;
  formed       : array[entry_t] of boolean;
  c            : class_t;
  attribute    : attribute_t;
  e            : entry_t;
  n            : entry_t;
begin
  -- Round robin among eligible heads
  pick := false;
  undefine winner;
  if !egress_data then
    candidate := last_winner;
    for i : 1..3 do
      candidate := NextClass(candidate);
      if !pick & Eligible(candidate) then
        pick := true;
        winner := candidate;
      end;
    end;
  end;

  -- Credit bits for the next cycle, from this cycle's registers
  for d : class_t do
    e := head[d];
    n := (e + 1) % ENTRIES;
    load_head[d] := queue[d][e].valid
                    & HeadersCover(d, 1)
                    & DataCovers(d, queue[d][e].length);
    load_next[d] := queue[d][e].valid
                    & queue[d][e].length = 0
                    & queue[d][n].valid
                    & HeadersCover(d, 2)
                    & DataCovers(d, queue[d][n].length);
    could_go[d] := CouldGo(d);
  end;

  undefine posted_id;
  for k : entry_t do
    posted_live[k] := queue[P][k].valid;
    if posted_live[k] then
      posted_id[k] := queue[P][k].id;
    end;
  end;

  undefine c;
  undefine attribute;
  if IsHeader(beat) then
    c := BeatClass(beat);
    attribute := BeatAttribute(beat);
  end;

  cover "back-to-back picks of one class"
    pick & picked & picked_class = winner;
  cover "second credit bit holds back a head"
    exists d : class_t do
      picked & picked_class = d & !cover_next[d] & cover_head[d]
      & !egress_data & HeadReady(d)
      & (d = P | queue[d][head[d]].tag_empty)
    end;
  cover "release and header beat of one class in one cycle"
    pick & IsHeader(beat) & c = winner;
  if IsHeader(beat) & c != P then
    cover "entry written behind a posted write not yet readable"
      exists k : entry_t do
        posted_live[k] & !queue[P][k].ready
        & !MayPass(attribute, id, posted_id[k])
      end;
  end;

  -- Release
  released := false;
  undefine slot;
  if pick then
    picked_entry := head[winner];
    length := queue[winner][picked_entry].length;

    if !HeadersCover(winner, 1) | !DataCovers(winner, length) then
      error "TLP released beyond the partner's credits";
    end;
    if write_valid & write_class = winner & write_entry = picked_entry then
      error "SRAM row read and written in one cycle";
    end;
    for k : entry_t do
      if winner = P then
        if queue[P][picked_entry].older[k] & queue[P][k].valid then
          error "posted request passed an earlier posted request";
        end;
      elsif queue[winner][picked_entry].must[k] then
        error "request or completion passed an earlier posted request";
      end;
    end;

    if !infinite[winner] then
      credit_hdr[winner]  := credit_hdr[winner] - 1;
      partner_hdr[winner] := partner_hdr[winner] + 1;
    end;
    if winner = P then
      credit_data  := credit_data - length;
      partner_data := partner_data + length;
    end;
    core_hdr[winner] := core_hdr[winner] + 1;

    ClearEntry(queue[winner][picked_entry]);
    head[winner] := (picked_entry + 1) % ENTRIES;

    if winner = P then
      released := true;
      slot := picked_entry;
      for d : class_t do
        for i : entry_t do
          if queue[d][i].valid then
            queue[d][i].older[picked_entry] := false;
            if d != P then
              queue[d][i].tag[picked_entry]  := false;
              queue[d][i].must[picked_entry] := false;
            end;
          end;
        end;
      end;
    end;

    egress_data  := length = 1;
    picked       := true;
    picked_class := winner;
    last_winner  := winner;
  else
    egress_data := false;
    picked := false;
    undefine picked_class;
  end;

  -- A head that could go waits a bounded number of cycles
  for d : class_t do
    if could_go[d] & !(pick & winner = d) then
      if waited[d] = WAIT_LIMIT then
        error "eligible head not picked in time";
      end;
      waited[d] := waited[d] + 1;
    else
      waited[d] := 0;
    end;
  end;

  -- Row written in this cycle is readable in the next
  if write_valid & write_last then
    queue[write_class][write_entry].ready := true;
  end;

  -- Ingress
  if IsHeader(beat) then
    e := tail[c];
    if queue[c][e].valid then
      error "header written into an entry still in use";
    end;

    queue[c][e].valid  := true;
    queue[c][e].ready  := false;
    queue[c][e].length := BeatLength(beat);
    if c = P then
      queue[P][e].id := id;
      for k : entry_t do
        queue[P][e].older[k] := queue[P][k].valid & k != e;
      end;
    else
      -- A tag written in the cycle that releases slot k is formed without
      -- bit k, so the column clear above is not undone.
      for k : entry_t do
        formed[k] := posted_live[k] & !MayPass(attribute, id, posted_id[k]);
        queue[c][e].tag[k] := formed[k] & !(released & slot = k);
        queue[c][e].must[k] := queue[P][k].valid
                               & !MayPass(attribute, id, queue[P][k].id);
      end;
      queue[c][e].tag_empty := TagIsEmpty(c, e);
      cover "tag written in the cycle that releases a slot it names"
        released & formed[slot];
    end;
    tail[c] := (e + 1) % ENTRIES;
    core_hdr[c] := core_hdr[c] - 1;

    write_valid := true;
    write_class := c;
    write_entry := e;
    write_last  := BeatLength(beat) = 0;
    filling     := BeatLength(beat) = 1;
    if filling then
      fill_entry := e;
    else
      undefine fill_entry;
    end;
  elsif beat = DATA then
    write_valid := true;
    write_class := P;
    write_entry := fill_entry;
    write_last  := true;
    filling     := false;
    undefine fill_entry;
  else
    write_valid := false;
    undefine write_class;
    undefine write_entry;
    undefine write_last;
  end;

  -- Tag-empty bits follow the column clear
  for d : class_t do
    if d != P then
      for i : entry_t do
        if queue[d][i].valid then
          queue[d][i].tag_empty := TagIsEmpty(d, i);
        end;
      end;
    end;
  end;

  -- Partner credit return
  switch grant
  case P_HEADER:
    partner_hdr[P] := partner_hdr[P] - 1;
    credit_hdr[P]  := credit_hdr[P] + 1;
  case NP_HEADER:
    partner_hdr[NP] := partner_hdr[NP] - 1;
    credit_hdr[NP]  := credit_hdr[NP] + 1;
  case CPL_HEADER:
    partner_hdr[CPL] := partner_hdr[CPL] - 1;
    credit_hdr[CPL]  := credit_hdr[CPL] + 1;
  case P_DATA:
    partner_data := partner_data - 1;
    credit_data  := credit_data + 1;
  else
  end;

  cover_head := load_head;
  cover_next := load_next;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- With all three classes the partner advertises one posted and one
-- non-posted header and infinite completion credits.
procedure Reset(m : mix_t);
begin
  for d : class_t do
    for e : entry_t do
      ClearEntry(queue[d][e]);
    end;
    head[d]        := 0;
    tail[d]        := 0;
    cover_head[d]  := false;
    cover_next[d]  := false;
    core_hdr[d]    := ENTRIES;
    if m = ALL_CLASSES then
      advertised[d] := 1;
    else
      advertised[d] := PARTNER_HDR;
    end;
    infinite[d]    := m = ALL_CLASSES & d = CPL;
    credit_hdr[d]  := advertised[d];
    partner_hdr[d] := 0;
    waited[d]      := 0;
  end;
  credit_data  := PARTNER_DATA;
  partner_data := 0;
  picked := false;
  undefine picked_class;
  last_winner := CPL;
  egress_data := false;
  filling := false;
  undefine fill_entry;
  write_valid := false;
  undefine write_class;
  undefine write_entry;
  undefine write_last;
  mix := m;
end;

ruleset m : mix_t do
  startstate "reset"
  begin
    Reset(m);
  end;
end;

-- ----------------------------------------------------------------------------
-- Inputs of one cycle
-- ----------------------------------------------------------------------------

-- Posted traffic is mixed with one other class, carrying every kind of TLP,
-- or with both, carrying fewer kinds to keep the run short.
function InMix(b : beat_t) : boolean;
begin
  switch mix
  case REQUESTS:
    return BeatClass(b) != CPL;
  case COMPLETIONS:
    return BeatClass(b) != NP;
  else
    return b != P_MESSAGE & b != CPL_IDO;
  end;
end;

function BeatAllowed(b : beat_t) : boolean;
begin
  switch b
  case IDLE:
    return true;
  case DATA:
    return filling;
  else
    return !filling & core_hdr[BeatClass(b)] > 0 & InMix(b);
  end;
end;

function GrantAllowed(g : grant_t) : boolean;
begin
  switch g
  case P_HEADER:
    return partner_hdr[P] > 0;
  case NP_HEADER:
    return partner_hdr[NP] > 0;
  case CPL_HEADER:
    return partner_hdr[CPL] > 0;
  case P_DATA:
    return partner_data > 0;
  else
    return true;
  end;
end;

ruleset beat : beat_t; id : id_t; grant : grant_t do
  rule "clock, header with an ID"
    UsesId(beat) & BeatAllowed(beat) & GrantAllowed(grant)
  ==>
  begin
    Cycle(beat, id, grant);
  end;
end;

ruleset beat : beat_t; grant : grant_t do
  rule "clock"
    !UsesId(beat) & BeatAllowed(beat) & GrantAllowed(grant)
  ==>
  var id : id_t;
  begin
    undefine id;
    Cycle(beat, id, grant);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

ruleset c : class_t; i : entry_t; k : entry_t do
  invariant "no tag bit for a released or passable posted slot"
    c != P & queue[c][i].valid -> (queue[c][i].tag[k] -> queue[c][i].must[k]);

  invariant "tag holds every posted slot the entry must follow"
    c != P & queue[c][i].valid -> (queue[c][i].must[k] -> queue[c][i].tag[k]);
end;

ruleset c : class_t; i : entry_t do
  invariant "tag-empty bit matches its tag"
    c != P & queue[c][i].valid -> queue[c][i].tag_empty = TagIsEmpty(c, i);
end;

ruleset c : class_t do
  invariant "ingress header credits match free entries"
    core_hdr[c] + Occupied(c) = ENTRIES;

  invariant "egress header credits match the partner's free buffer"
    credit_hdr[c] + partner_hdr[c] = advertised[c];
end;

invariant "egress data credits match the partner's free buffer"
  credit_data + partner_data = PARTNER_DATA;
