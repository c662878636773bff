-- Tinian-PTW: message model of invalidation, poison, refetch, install and sweep.
--
-- Agents: the request side, two walk slots, the directory (with its install
-- queue and sweep), memory, the invalidation port with the software that
-- changes page-table entries, and the response side of one port (response
-- queue with valid bits, output register).  Every message is a channel
-- entry that one rule sends and another rule takes; a message that arrives
-- in a state that does not expect it is an error.
--
-- Size: 2 slots, 1 context, 2 pages, 3 levels.  Level 3 stands for the root
-- level 5 (its table comes from the root base), level 2 is the lowest level
-- that the directory caches (bank 0), level 1 is the leaf.  The two pages
-- share their level-3 and level-2 entries and differ in their leaf entry.
-- Each entry has a version number that software raises; versions are ghost
-- data that the checks compare.
--
-- The RULE_ constants are the design rules as specified.  make mutants sets
-- one of them to its unsafe value, to show that the checks catch it.

const
  NSLOT : 2;
  NPAGE : 2;
  TOP   : 3;          -- root level of the model (stands for level 5)
  MAXV  : 1;          -- highest entry version
  NREQ  : 3;          -- requests in one run (the third reuses a slot)
  NCHG  : 2;          -- software changes in one run
  RQCAP : 1;          -- response queue entries of the port
  IQCAP : 4;          -- install queue entries
  NONE  : MAXV + 1;          -- permission field: no contribution from this level
  MIXED : MAXV + 2;          -- permission field: two versions of one entry combined

  RULE_RESTART_MAX    : true;  -- a second message never lowers the restart level
  RULE_DROP_AT_POISON : true;  -- held frames below R are dropped when poisoned
  RULE_QUEUE_VALID    : true;  -- poison clears the valid bits of queued responses
  RULE_PERM           : 0;     -- 0 restore with the held frame, 1 keep, 2 clear
  RULE_SWEEP_FIRST    : true;  -- the directory takes a sweep before any lookup or install

type
  SlotId : scalarset(NSLOT);
  PageId : 0..NPAGE-1;
  Lvl    : 1..TOP;
  CLvl   : 0..TOP;         -- current level; 0 = finished
  FLvl   : 1..TOP-1;       -- levels whose table frame can be held
  DLvl   : 2..TOP;         -- levels that the directory caches
  Ver    : 0..MAXV;
  PVal   : 0..MIXED;
  EntId  : 0..TOP;         -- 0, 1: leaf entry of page 0, 1; 2..TOP: shared entry of that level
  Vec    : array [Lvl] of Ver;     -- versions of the entries on a path
  PVec   : array [Lvl] of PVal;    -- entries whose permissions were accumulated

  SState : enum { S_FREE, S_LOOKUP, S_READ, S_LINE, S_RSP, S_PARK, S_OUT };

  SlotRec : record
    st   : SState;
    page : PageId;
    gen  : boolean;                  -- ghost: toggles at each allocation
    cur  : CLvl;                     -- current level for matching
    pz   : boolean;                  -- poisoned and not yet restarted
    rl   : Lvl;                      -- restart level
    wt   : boolean;                  -- waits for the line in flight to discard it
    held : array [FLvl] of boolean;
    fv   : array [FLvl] of Vec;      -- ghost: path of the held frame (levels above)
    pacc : PVec;                     -- ghost: accumulated permissions
    llvl : Lvl;                      -- ready line: its level
    lvec : Vec;                      -- ready line or response: its path
  end;

  LookupRes : record
    valid : boolean;
    hit   : array [DLvl] of boolean;
    wv    : array [DLvl] of Vec;
  end;

  ReadMsg : record
    valid : boolean;
    lvl   : Lvl;
    fv    : Vec;
  end;

  DirWord : record
    valid : boolean;
    v     : Vec;
  end;

  InstMsg : record
    lvl : DLvl;
    v   : Vec;
  end;

  InvMsg : record
    e : EntId;
    v : Ver;
  end;

  RqEntry : record
    s     : SlotId;
    valid : boolean;
    gen   : boolean;
  end;

var
  slot : array [SlotId] of SlotRec;
  lk   : array [SlotId] of boolean;     -- lookup: slot to directory
  lr   : array [SlotId] of LookupRes;   -- lookup result: directory to slot
  ln   : array [SlotId] of ReadMsg;     -- read and its line: slot to memory to slot
  dir  : array [DLvl] of DirWord;
  iq   : array [0..IQCAP-1] of InstMsg; -- install: slot to directory
  iqn  : 0..IQCAP;
  swp  : boolean;                       -- sweep: invalidation port to directory
  swa  : boolean;                       -- sweep in progress
  invq : array [0..NCHG-1] of InvMsg;   -- invalidation: software to the port
  invn : 0..NCHG;
  nchg : 0..NCHG;
  nreq : 0..NREQ;
  mem  : array [EntId] of Ver;          -- current version of each entry in memory
  minv : array [EntId] of Ver;          -- ghost: oldest version allowed from now on
  rq   : array [0..RQCAP-1] of RqEntry; -- response: slot to response side
  rqn  : 0..RQCAP;
  outv : boolean;                       -- response valid at the port
  outs : SlotId;
  outg : boolean;
  outd : Vec;
  outp : PVec;

function Ent(l : Lvl; p : PageId) : EntId;
begin
  if l = 1 then return p; else return l; end;
end;

function Merge(a : PVal; v : Ver) : PVal;
begin
  if a = NONE then return v; end;
  if a = v then return v; end;
  return MIXED;
end;

-- The data checks that a response or an installed word must pass.
procedure CheckPath(p : PageId; lo : Lvl; v : Vec);
begin
  for k : Lvl do
    if k >= lo then
      if v[k] < minv[Ent(k, p)] then
        error "entry older than a registered invalidation";
      end;
    end;
  end;
end;

procedure CheckPerm(v : Vec; pa : PVec);
begin
  for k : Lvl do
    if pa[k] = NONE then error "permissions lost a level of the path"; end;
    if pa[k] = MIXED then error "permissions keep a restriction of an old entry"; end;
    if pa[k] != v[k] then error "permissions come from another version than the path"; end;
  end;
end;

procedure IssueRead(s : SlotId; l : Lvl);
begin
  alias w : slot[s] do
    if ln[s].valid then error "second read in flight for one slot"; end;
    if l < TOP then
      if !w.held[l] then error "read through a table frame that the walk does not hold"; end;
    end;
    w.st := S_READ;
    w.cur := l;
    -- memory reads the entry when it takes the read, here at once: the
    -- oldest data that a read can return; the line then travels back.
    ln[s].valid := true;
    ln[s].lvl := l;
    undefine ln[s].fv;
    if l < TOP then ln[s].fv := w.fv[l]; end;
    ln[s].fv[l] := mem[Ent(l, w.page)];
  endalias;
end;

procedure DropBelow(s : SlotId; r : Lvl);
begin
  for k : FLvl do
    if k < r then
      slot[s].held[k] := false;
      undefine slot[s].fv[k];
    end;
  end;
end;

-- Refetch at the restart level, restoring the permissions kept with the frame.
procedure Refetch(s : SlotId);
begin
  alias w : slot[s] do
    if !RULE_DROP_AT_POISON then DropBelow(s, w.rl); end;
    w.pz := false;
    w.wt := false;
    undefine w.llvl;
    undefine w.lvec;
    if RULE_PERM = 0 then
      for k : Lvl do
        if k > w.rl then w.pacc[k] := w.fv[w.rl][k]; else w.pacc[k] := NONE; end;
      end;
    elsif RULE_PERM = 2 then
      for k : Lvl do w.pacc[k] := NONE; end;
    end;
    cover "refetch below the root" w.rl < TOP;
    IssueRead(s, w.rl);
    undefine w.rl;
  endalias;
end;

procedure Poison(s : SlotId; h : Lvl);
var r : Lvl;
begin
  alias w : slot[s] do
    r := h;
    if w.pz then
      cover "second message before the restart" true;
      if w.rl > h then
        cover "second message at a lower level" true;
        if RULE_RESTART_MAX then r := w.rl; end;
      end;
    end;
    if RULE_DROP_AT_POISON then DropBelow(s, r); end;
    if r < TOP then
      if !w.held[r] then r := TOP; end;
    end;
    w.rl := r;
    w.pz := true;
    switch w.st
    case S_LOOKUP:
      -- the lookup result is ignored at resolve
    case S_READ:
      w.wt := true;
    case S_LINE:
      cover "poison drops a ready line" true;
      Refetch(s);
    case S_RSP:
      cover "poison drops a queued response" true;
      if RULE_QUEUE_VALID then
        for i : 0..RQCAP-1 do
          if i < rqn then
            if rq[i].s = s then rq[i].valid := false; end;
          end;
        end;
      end;
      Refetch(s);
    case S_PARK:
      cover "poison drops a parked response" true;
      Refetch(s);
    else
      error "poison of a slot that is not compared";
    end;
  endalias;
end;

procedure PushResponse(s : SlotId);
begin
  if rqn < RQCAP then
    rq[rqn].s := s;
    rq[rqn].valid := true;
    rq[rqn].gen := slot[s].gen;
    rqn := rqn + 1;
    slot[s].st := S_RSP;
  else
    slot[s].st := S_PARK;
    cover "response parks" true;
  end;
end;

procedure FreeSlot(s : SlotId);
var g : boolean;
begin
  g := slot[s].gen;
  undefine slot[s];
  slot[s].st := S_FREE;
  slot[s].gen := g;
end;

startstate
begin
  for s : SlotId do
    undefine slot[s];
    slot[s].st := S_FREE;
    slot[s].gen := false;
    lk[s] := false;
    undefine lr[s];
    lr[s].valid := false;
    undefine ln[s];
    ln[s].valid := false;
  end;
  for l : DLvl do
    undefine dir[l];
    dir[l].valid := false;
  end;
  undefine iq;
  iqn := 0;
  swp := false;
  swa := false;
  undefine invq;
  invn := 0;
  nchg := 0;
  nreq := 0;
  for e : EntId do mem[e] := 0; minv[e] := 0; end;
  undefine rq;
  rqn := 0;
  outv := false;
  undefine outs;
  undefine outg;
  undefine outd;
  undefine outp;
end;

-- request: the request side hands a request to a free slot; the slot sends
-- its lookup to the directory.  From here until resolve it has passed 3..2.
ruleset s : SlotId; p : PageId do
  rule "request"
    slot[s].st = S_FREE & nreq < NREQ
  ==>
  begin
    nreq := nreq + 1;
    alias w : slot[s] do
      w.st := S_LOOKUP;
      w.page := p;
      w.gen := !w.gen;
      w.cur := 2;
      w.pz := false;
      w.wt := false;
      undefine w.rl;
      for k : FLvl do w.held[k] := false; end;
      undefine w.fv;
      for k : Lvl do w.pacc[k] := NONE; end;
      lk[s] := true;
    endalias;
  end;
end;

-- lookup: the directory answers; a sweep message is taken first.
ruleset s : SlotId do
  rule "directory answers a lookup"
    lk[s] & (!swp | !RULE_SWEEP_FIRST)
  ==>
  begin
    if lr[s].valid then error "second lookup result for one slot"; end;
    lk[s] := false;
    lr[s].valid := true;
    for l : DLvl do
      lr[s].hit[l] := dir[l].valid & !swa;
      if lr[s].hit[l] then lr[s].wv[l] := dir[l].v; else undefine lr[s].wv[l]; end;
    end;
  end;
end;

-- lookup result: the slot resolves its lookup.
ruleset s : SlotId do
  rule "slot takes its lookup result"
    lr[s].valid
  ==>
  var d : CLvl;
  begin
    alias w : slot[s] do
      if w.st != S_LOOKUP then error "lookup result in a state that does not expect it"; end;
      if w.pz then
        cover "poisoned lookup restarts" true;
        Refetch(s);
      else
        d := 0;
        for l : DLvl do
          if lr[s].hit[l] then
            w.held[l-1] := true;
            w.fv[l-1] := lr[s].wv[l];
            if d = 0 then d := l; end;
          end;
        end;
        if d = 0 then
          IssueRead(s, TOP);
        else
          for k : Lvl do
            if k >= d then w.pacc[k] := lr[s].wv[d][k]; end;
          end;
          cover "lookup hit" true;
          IssueRead(s, d - 1);
        end;
      end;
      undefine lr[s];
      lr[s].valid := false;
    endalias;
  end;
end;

-- line: the line arrives in the slot's line buffer entry.
ruleset s : SlotId do
  rule "line arrives"
    ln[s].valid
  ==>
  begin
    alias w : slot[s] do
      if w.st != S_READ then error "line in a state that does not expect it"; end;
      if w.wt then
        cover "line of a poisoned walk discarded" true;
        undefine ln[s];
        ln[s].valid := false;
        Refetch(s);
      else
        w.st := S_LINE;
        w.llvl := ln[s].lvl;
        w.lvec := ln[s].fv;
        undefine ln[s];
        ln[s].valid := false;
      end;
    endalias;
  end;
end;

-- the walk engine takes and commits a ready line.
ruleset s : SlotId do
  rule "engine commits a line"
    slot[s].st = S_LINE
  ==>
  var l : Lvl;
  begin
    alias w : slot[s] do
      l := w.llvl;
      w.pacc[l] := Merge(w.pacc[l], w.lvec[l]);
      if l > 1 then
        w.held[l-1] := true;
        w.fv[l-1] := w.lvec;
        if l >= 2 then
          if !swa & iqn < IQCAP then
            iq[iqn].lvl := l;
            iq[iqn].v := w.lvec;
            iqn := iqn + 1;
          end;
        end;
        undefine w.llvl;
        undefine w.lvec;
        IssueRead(s, l - 1);
      else
        w.cur := 0;
        undefine w.llvl;
        PushResponse(s);
      end;
    endalias;
  end;
end;

ruleset s : SlotId do
  rule "parked response enters the queue"
    slot[s].st = S_PARK & rqn < RQCAP
  ==>
  begin
    PushResponse(s);
  end;
end;

-- response: the output register loads from the queue head.
rule "port loads its output register"
  !outv & rqn > 0
==>
var e : RqEntry;
begin
  e := rq[0];
  for i : 0..RQCAP-1 do if i < RQCAP-1 then rq[i] := rq[i+1]; end; end;
  undefine rq[RQCAP-1];
  rqn := rqn - 1;
  if e.valid then
    alias w : slot[e.s] do
      if w.st != S_RSP | w.gen != e.gen then
        error "queued response for a slot that has no response waiting (answers twice)";
      end;
      CheckPath(w.page, 1, w.lvec);
      CheckPerm(w.lvec, w.pacc);
      w.st := S_OUT;
      outv := true;
      outs := e.s;
      outg := w.gen;
      outd := w.lvec;
      outp := w.pacc;
    endalias;
  else
    cover "port skips an invalid queue entry" true;
  end;
end;

rule "response handshake"
  outv
==>
begin
  if slot[outs].st != S_OUT | slot[outs].gen != outg then
    error "response handshake for a slot that is not answering";
  end;
  FreeSlot(outs);
  outv := false;
  undefine outs;
  undefine outg;
  undefine outd;
  undefine outp;
end;

-- install: the directory writes the queue head.
rule "directory installs"
  iqn > 0 & (!swp | !RULE_SWEEP_FIRST) & !swa
==>
begin
  CheckPath(0, iq[0].lvl, iq[0].v);
  dir[iq[0].lvl].valid := true;
  dir[iq[0].lvl].v := iq[0].v;
  for i : 0..IQCAP-2 do iq[i] := iq[i+1]; end;
  undefine iq[IQCAP-1];
  iqn := iqn - 1;
end;

-- sweep: the directory starts the sweep; the install queue is flushed.
rule "directory starts a sweep"
  swp
==>
begin
  for l : DLvl do
    undefine dir[l];
    dir[l].valid := false;
  end;
  undefine iq;
  iqn := 0;
  swp := false;
  swa := true;
end;

rule "sweep ends"
  swa & !swp
==>
begin
  swa := false;
end;

-- software changes an entry and queues the matching invalidation.
ruleset e : EntId do
  rule "software changes an entry"
    nchg < NCHG & mem[e] < MAXV
  ==>
  begin
    mem[e] := mem[e] + 1;
    invq[invn].e := e;
    invq[invn].v := mem[e];
    invn := invn + 1;
    nchg := nchg + 1;
  end;
end;

-- invalidation: registered and compared with every slot in one step.
rule "invalidation compared"
  invn > 0
==>
var m : InvMsg;
var h : Lvl;
var b : PageId;
begin
  m := invq[0];
  for i : 0..NCHG-2 do invq[i] := invq[i+1]; end;
  undefine invq[NCHG-1];
  invn := invn - 1;
  if m.e <= 1 then h := 1; b := m.e; else h := m.e; b := 0; end;
  for s : SlotId do
    alias w : slot[s] do
      if w.st != S_FREE & w.st != S_OUT then
        if w.cur <= h & (h >= 2 | w.page = b) then
          Poison(s, h);
        end;
      end;
    endalias;
  end;
  if minv[m.e] < m.v then minv[m.e] := m.v; end;
  if h >= 2 then swp := true; end;
end;

-- With the requests and changes bounded, a drained state is the end of a run;
-- this rule keeps it from counting as a deadlock (the run uses the stuck mode
-- of deadlock detection, so any other state without an enabled rule is one).
rule "drained"
  nreq = NREQ & nchg = NCHG & invn = 0 & !swp & !swa & iqn = 0 &
  (forall s : SlotId do slot[s].st = S_FREE end)
==>
begin
end;

liveness "every walk can finish and the block can drain"
  forall s : SlotId do slot[s].st = S_FREE end;

cover "response valid after two changes" outv & nchg = NCHG;
cover "stale response allowed before the message" outv & exists l : Lvl do outd[l] < mem[Ent(l, slot[outs].page)] end;
