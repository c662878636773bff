-- Tinian-PTW: cycle model of the walk pipeline under invalidation.
--
-- One rule, "cycle", is one clock cycle: it computes every register of the
-- next cycle from the registers of this cycle and the inputs of this cycle
-- (request valid, memory response, response ready, invalidation valid),
-- which the ruleset chooses.  Software changes memory between cycles.
--
-- Registers: request port register, lookup stages 2 and 3, slot table (two
-- slots), read request per slot, memory request register (one issue in two
-- cycles), reads at memory, the line buffer (written from the pins in the
-- arrival cycle, one row a slot), the registered arrival (valid and slot,
-- checked in the next cycle), the ready bits, the line generation bit of each
-- slot, the take queue (slot numbers in arrival order), the buffer read
-- stage, the take stage, the commit stage, install queue (four entries),
-- directory (one word for each of levels 2 and 3), sweep counter,
-- invalidation register, response queue (one entry with a valid bit),
-- output register.
--
-- Memory returns a line in any cycle after its read handshake, so lines may
-- arrive back to back and wait in the buffer.  It may also send up to NSTRAY
-- lines for slots that are not waiting (interface: such a line is dropped);
-- the write enable cannot see the slot state, so a stray line overwrites the
-- slot's row.
--
-- Size: 2 slots, 1 port, 1 context, 2 pages, 3 levels (level 3 stands for
-- the root level 5, level 2 for the lowest directory level, level 1 for the
-- leaf), 3 requests and 2 entry changes in one run.  The sweep lasts SWLEN
-- cycles in place of 256.
--
-- The RULE_ constants are the design rules as specified.  make mutants sets
-- one of them to its unsafe value, to show that the checks catch it.

const
  NSLOT : 2;
  NPAGE : 2;
  TOP   : 3;
  MAXV  : 1;
  NCHG  : 2;
  NREQ  : 3;
  RQCAP : 1;
  IQCAP : 4;
  SWLEN : 2;
  NONE  : MAXV + 1;
  MIXED : MAXV + 2;

  RULE_RESTART_MAX    : true;  -- a second message never lowers the restart level
  RULE_DROP_AT_POISON : true;  -- held frames below R are dropped when poisoned
  RULE_QUEUE_VALID    : true;  -- poison clears the valid bits of queued responses
  RULE_PERM           : 0;     -- 0 restore with the held frame, 1 keep, 2 clear
  RULE_LOOKUP_LEVEL2  : true;  -- a walk in lookup counts as having passed 3..2
  RULE_SQUASH_TAKEN   : true;  -- a line taken in the compare cycle is squashed at commit
  RULE_GEN            : true;  -- the take compares the line generation registered at the read
  RULE_STRAY_DROP     : true;  -- a stray line drops the waiting line of its slot
  NSTRAY              : 0;     -- stray lines in one run (make model-strays sets 1)
  CHECK_DRAIN         : true;  -- check that the block can drain (false in pipeline-strays)

type
  SlotId : 0..NSLOT-1;
  PageId : 0..NPAGE-1;
  Lvl    : 1..TOP;
  CLvl   : 0..TOP;
  FLvl   : 1..TOP-1;
  DLvl   : 2..TOP;
  Ver    : 0..MAXV;
  PVal   : 0..MIXED;
  EntId  : 0..TOP;
  Vec    : array [Lvl] of Ver;
  PVec   : array [Lvl] of PVal;
  SCount : 0..NSLOT;

  SState : enum { S_FREE, S_LK2, S_LK3, S_WALK, S_RSP, S_PARK, S_OUT };
  RState : enum { R_NONE, R_REQ, R_MREG, R_MEM };

  SlotRec : record
    st   : SState;
    page : PageId;
    gen  : boolean;               -- ghost: toggles at each allocation
    cur  : CLvl;                  -- current level for matching
    pz   : boolean;               -- poisoned, refetch not yet loaded
    rl   : Lvl;                   -- restart level
    wt   : boolean;               -- waits for the line in flight to discard it
    rs   : RState;                -- read: requested, in the register, at memory
    rlvl : Lvl;                   -- level of the read in flight
    rvec : Vec;                   -- ghost: path of the read in flight
    held : array [FLvl] of boolean;
    fv   : array [FLvl] of Vec;   -- ghost: path of each held frame
    pacc : PVec;                  -- ghost: accumulated permissions
    bv   : boolean;               -- ready bit: an accepted line waits in the buffer
    lg   : boolean;               -- line generation: toggles at each poison and dropped line
    blvl : Lvl;                   -- line buffer row (the line at the slot's row)
    bvec : Vec;
    bjunk: boolean;               -- the row holds a stray line
    bgz  : boolean;               -- ghost: the walk was poisoned since the row's line arrived
    lvec : Vec;                   -- ghost: path of the response
  end;

  -- Registered arrival: valid, slot, and what the checks find
  ArrReg : record
    v     : boolean;
    s     : SlotId;
    stray : boolean;              -- the slot was not waiting for a line
    dead  : boolean;              -- the slot waits to discard its line (wait_restart)
  end;

  -- Buffer read, take and commit stages
  LineReg : record
    v    : boolean;
    s    : SlotId;
    lvl  : Lvl;
    vec  : Vec;
    junk : boolean;
    gz   : boolean;               -- ghost: poisoned since arrival
    lg   : boolean;               -- generation registered at the read
    dead : boolean;               -- take squashed
  end;

var
  slot : array [SlotId] of SlotRec;
  rqv  : boolean;                 -- request valid at the port
  rqp  : PageId;
  rdy  : boolean;                 -- request ready flop
  prv  : boolean;                 -- port register
  prp  : PageId;
  prz  : boolean;
  lrh  : array [DLvl] of boolean; -- lookup stage 3: registered hits
  lrw  : array [DLvl] of Vec;
  mrv  : boolean;                 -- memory request register
  mrs  : SlotId;
  rin  : ArrReg;                  -- registered arrival
  rd   : LineReg;                 -- buffer read stage (taken next cycle)
  tk   : LineReg;                 -- take stage register (committed next cycle)
  tq   : array [0..NSLOT-1] of SlotId;   -- take queue, head at 0
  tqn  : 0..NSLOT;
  lastld : boolean;               -- the memory request register loaded in the last cycle
  nstray : 0..NSTRAY;
  dirv : array [DLvl] of boolean;
  dirw : array [DLvl] of Vec;
  iql  : array [0..IQCAP-1] of DLvl;
  iqw  : array [0..IQCAP-1] of Vec;
  iqn  : 0..IQCAP;
  sw   : 0..SWLEN;                -- sweep cycles left after this one
  invv : boolean;                 -- invalidation register
  inve : EntId;
  invver : Ver;
  swq  : array [0..NCHG-1] of EntId;   -- software: messages not yet sent
  swqv : array [0..NCHG-1] of Ver;
  swn  : 0..NCHG;
  nchg : 0..NCHG;
  nreq : 0..NREQ;
  mem  : array [EntId] of Ver;
  minv : array [EntId] of Ver;
  rqs  : array [0..RQCAP-1] of SlotId;   -- response queue
  rqok : array [0..RQCAP-1] of boolean;  -- its valid bits
  rqg  : array [0..RQCAP-1] of boolean;  -- ghost: generation of the walk
  rqn  : 0..RQCAP;
  outv : boolean;                 -- output register
  outs : SlotId;
  outg : boolean;
  tick : boolean;                 -- toggles only when drained (see "cycle")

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

procedure DropBelow(s : SlotId; r : Lvl);
begin
  for k : FLvl do
    if k < r then
      slot[s].held[k] := false;
      undefine slot[s].fv[k];
    end;
  end;
end;

function Drained() : boolean;
begin
  return nreq = NREQ & nchg = NCHG & swn = 0 & !invv & sw = 0 & iqn = 0 & !rqv & !prv &
         !rin.v & !rd.v & !tk.v & tqn = 0 &
         (forall s : SlotId do slot[s].st = S_FREE end);
end;

function NFree() : SCount;
var n : SCount;
begin
  n := 0;
  for s : SlotId do
    if slot[s].st = S_FREE then n := n + 1; end;
  end;
  return n;
end;

function MemOk(mr : SCount) : boolean;
begin
  if mr = NSLOT then return true; end;
  -- a stray line goes to a walk past its lookup, the only slots whose row
  -- can hold a line (a stray for another slot only writes a row that is
  -- written again before any read)
  return slot[mr].rs = R_MEM | (nstray < NSTRAY & slot[mr].st = S_WALK);
end;

function Queued(s : SlotId) : boolean;
begin
  for i : 0..NSLOT-1 do
    if i < tqn then
      if tq[i] = s then return true; end;
    end;
  end;
  return false;
end;

procedure FreeSlot(s : SlotId);
var g : boolean;
var l : boolean;
begin
  g := slot[s].gen;
  l := slot[s].lg;
  undefine slot[s];
  slot[s].st := S_FREE;
  slot[s].gen := g;
  slot[s].lg := l;
  slot[s].rs := R_NONE;
  slot[s].bv := false;
end;

-- Read the buffer row of slot s into the read stage
procedure ReadRow(s : SlotId; v : boolean; g : boolean);
begin
  undefine rd;
  rd.v := v;
  if v then
    rd.s := s;
    rd.junk := slot[s].bjunk;
    rd.gz := slot[s].bgz;
    rd.lg := g;
    if !rd.junk then
      rd.lvl := slot[s].blvl;
      rd.vec := slot[s].bvec;
    end;
    rd.dead := false;
  end;
end;

-- Load the output register from slot s (queue head or commit).
procedure LoadOut(s : SlotId);
begin
  alias w : slot[s] do
    CheckPath(w.page, 1, w.lvec);
    CheckPerm(w.lvec, w.pacc);
    cover "response valid with an entry older than memory (message not yet compared)"
      exists k : Lvl do w.lvec[k] < mem[Ent(k, w.page)] end;
    w.st := S_OUT;
    outv := true;
    outs := s;
    outg := w.gen;
  endalias;
end;

procedure PushQueue(s : SlotId);
begin
  rqs[rqn] := s;
  rqok[rqn] := true;
  rqg[rqn] := slot[s].gen;
  rqn := rqn + 1;
  slot[s].st := S_RSP;
end;

startstate
begin
  for s : SlotId do
    undefine slot[s];
    slot[s].st := S_FREE;
    slot[s].gen := false;
    slot[s].rs := R_NONE;
    slot[s].bv := false;
    slot[s].lg := false;
    slot[s].bjunk := false;
    slot[s].bgz := false;
  end;
  undefine rd; rd.v := false;
  undefine tq; tqn := 0;
  lastld := false;
  nstray := 0;
  rqv := false; undefine rqp;
  rdy := true;
  prv := false; undefine prp; undefine prz;
  undefine lrh; undefine lrw;
  mrv := false; undefine mrs;
  undefine rin; rin.v := false;
  undefine tk; tk.v := false;
  for l : DLvl do dirv[l] := false; end;
  undefine dirw;
  undefine iql; undefine iqw; iqn := 0;
  sw := 0;
  invv := false; undefine inve; undefine invver;
  undefine swq; undefine swqv; swn := 0;
  nchg := 0; nreq := 0;
  for e : EntId do mem[e] := 0; minv[e] := 0; end;
  undefine rqs; undefine rqok; undefine rqg; rqn := 0;
  outv := false; undefine outs; undefine outg;
  tick := false;
end;

-- Software changes an entry in memory and queues the matching message.
ruleset e : EntId do
  rule "software changes an entry"
    nchg < NCHG & mem[e] < MAXV
  ==>
  begin
    mem[e] := mem[e] + 1;
    swq[swn] := e;
    swqv[swn] := mem[e];
    swn := swn + 1;
    nchg := nchg + 1;
  end;
end;

-- One clock cycle.  Inputs: rq = page of a request raised at the port
-- (NPAGE = none), mr = slot whose line arrives at the memory response pins
-- (NSLOT = none), rr = response ready, iv = software presents its next
-- invalidation message.
ruleset rq : 0..NPAGE; mr : 0..NSLOT; rr : boolean; iv : boolean do
  rule "cycle"
    (rq = NPAGE | (!rqv & nreq < NREQ)) &
    MemOk(mr) &
    (!rr | outv) &
    (!iv | swn > 0)
  ==>
  var o : array [SlotId] of SlotRec;   -- slots at the start of the cycle
  var p : array [SlotId] of boolean;   -- poisoned in this cycle
  var ppr : boolean;                   -- request in the port register poisoned
  var h : Lvl;
  var b : PageId;
  var r : Lvl;
  var swon : boolean;                  -- sweep active in this cycle
  var swstart : boolean;
  var oin : ArrReg;
  var ord : LineReg;
  var otk : LineReg;
  var direct : boolean;
  var pop : boolean;
  var use : boolean;
  var olastld : boolean;
  var omrv : boolean;
  var omrs : SlotId;
  var oprv : boolean;
  var oprp : PageId;
  var oprz : boolean;
  var orqv : boolean;
  var ordy : boolean;
  var olrh : array [DLvl] of boolean;
  var olrw : array [DLvl] of Vec;
  var ooutv : boolean;
  var pick : 0..NSLOT;
  var outfree : boolean;
  var loaded : boolean;
  var iqwrite : boolean;
  var d : CLvl;
  var a : 0..NSLOT;
  begin
    if Drained() then
      -- Nothing left to do: toggle, so that the deadlock check (stuttering)
      -- sees this state as live; every other state must move by itself.
      tick := !tick;
    else
      tick := false;
    -- keep the registers of the start of the cycle
    o := slot;
    oin := rin;
    ord := rd;
    otk := tk;
    olastld := lastld;
    omrv := mrv;
    if mrv then omrs := mrs; else undefine omrs; end;
    oprv := prv;
    if prv then oprp := prp; oprz := prz; else undefine oprp; undefine oprz; end;
    orqv := rqv;
    ordy := rdy;
    olrh := lrh;
    olrw := lrw;
    ooutv := outv;

    ---------------------------------------------------------------
    -- Invalidation compare (message registered in the last cycle).
    for s : SlotId do p[s] := false; end;
    ppr := false;
    swstart := false;
    if invv then
      if inve <= 1 then h := 1; b := inve; else h := inve; b := 0; end;
      if oprv & (RULE_LOOKUP_LEVEL2 & h >= 2 | !RULE_LOOKUP_LEVEL2 & h >= TOP) then
        ppr := true;
      end;
      for s : SlotId do
        if o[s].st != S_FREE & o[s].st != S_OUT then
          -- a walk in lookup has current level 2 (RULE_LOOKUP_LEVEL2)
          if o[s].cur <= h & (h >= 2 | o[s].page = b) then
            p[s] := true;
          end;
        end;
      end;
      if minv[inve] < invver then minv[inve] := invver; end;
      swstart := h >= 2;
    end;
    swon := sw > 0 | swstart;

    -- Poison: restart level, held frames, what happens to the read.
    for s : SlotId do
      if p[s] then
        alias w : slot[s] do
          -- every poison advances the line generation, and the line in the
          -- slot's row (if any) is now stale (ghost)
          w.lg := !w.lg;
          w.bgz := true;
          r := h;
          if o[s].pz then
            cover "second message before the restart" true;
            if o[s].rl > h then
              cover "second message at a lower level" true;
              if RULE_RESTART_MAX then r := o[s].rl; end;
            end;
          end;
          if RULE_DROP_AT_POISON then DropBelow(s, r); end;
          if r < TOP then
            if !w.held[r] then r := TOP; end;
          end;
          if r < TOP then cover "restart below the root" true; end;
          w.rl := r;
          w.pz := true;
          if o[s].rs = R_MREG | o[s].rs = R_MEM then
            -- read in flight: wait for its line and discard it
            w.wt := true;
            cover "poison with a read in flight" true;
          elsif o[s].st = S_WALK | o[s].st = S_RSP | o[s].st = S_PARK then
            -- refetch at once; drop a ready line and any response
            if o[s].bv then cover "poison drops a line that waits in the buffer" true; end;
            w.bv := false;
            undefine w.lvec;
            w.rs := R_REQ;
            undefine w.rlvl;
            undefine w.rvec;
            if o[s].st = S_RSP then
              cover "poison drops a queued response" true;
              if RULE_QUEUE_VALID then
                for i : 0..RQCAP-1 do
                  if i < rqn then
                    if rqs[i] = s then rqok[i] := false; end;
                  end;
                end;
              end;
            end;
            if o[s].st = S_PARK then cover "poison drops a parked response" true; end;
            w.st := S_WALK;
          end;
          -- S_LK2, S_LK3: the lookup result is ignored at resolve
        endalias;
      end;
    end;

    ---------------------------------------------------------------
    -- Response port: handshake, then the output register loads.
    if ooutv & rr then
      FreeSlot(outs);
      outv := false;
      undefine outs;
      undefine outg;
    end;
    outfree := !ooutv | rr;
    loaded := false;
    if outfree & rqn > 0 then
      -- pop the head; load it when valid and its slot is not poisoned now
      if rqok[0] & !p[rqs[0]] then
        if o[rqs[0]].st != S_RSP | o[rqs[0]].gen != rqg[0] then
          error "queued response for a slot that has no response waiting (answers twice)";
        end;
        LoadOut(rqs[0]);
        loaded := true;
      else
        cover "port skips an invalid queue entry" true;
      end;
      for i : 0..RQCAP-1 do
        if i + 1 < rqn then
          rqs[i] := rqs[i+1]; rqok[i] := rqok[i+1]; rqg[i] := rqg[i+1];
        end;
      end;
      undefine rqs[RQCAP-1]; undefine rqok[RQCAP-1]; undefine rqg[RQCAP-1];
      rqn := rqn - 1;
    end;
    -- a parked response enters the queue when there is room
    for s : SlotId do
      if o[s].st = S_PARK & !p[s] & rqn < RQCAP then
        PushQueue(s);
      end;
    end;

    ---------------------------------------------------------------
    -- Commit stage: the line taken in the last cycle.
    if otk.v then
      alias w : slot[otk.s] do
        if otk.dead then
          cover "commit squashes a line" true;
        elsif !p[otk.s] then
          if otk.junk then error "a line written for another read is committed"; end;
          if otk.gz then error "a stale line is committed (its walk was poisoned after the line arrived)"; end;
        end;
        if !otk.dead & !otk.junk then
          -- an install is pushed unless a sweep is active or starts now
          if otk.lvl >= 2 then
            if !swon & iqn < IQCAP then
              iql[iqn] := otk.lvl;
              iqw[iqn] := otk.vec;
              iqn := iqn + 1;
            else
              cover "install dropped" true;
            end;
          end;
          if p[otk.s] then
            -- poisoned in this cycle: the poison wins over the commit
            cover "poison in the commit cycle" true;
          elsif otk.lvl > 1 then
            w.pacc[otk.lvl] := Merge(w.pacc[otk.lvl], otk.vec[otk.lvl]);
            w.held[otk.lvl - 1] := true;
            w.fv[otk.lvl - 1] := otk.vec;
            w.cur := otk.lvl - 1;
            w.rs := R_REQ;
          else
            w.pacc[1] := Merge(w.pacc[1], otk.vec[1]);
            w.cur := 0;
            w.lvec := otk.vec;
            if outfree & !loaded & rqn = 0 then
              cover "commit loads the output register directly" true;
              LoadOut(otk.s);
              loaded := true;
            elsif rqn < RQCAP then
              PushQueue(otk.s);
            else
              cover "response parks" true;
              w.st := S_PARK;
            end;
          end;
        end;
      endalias;
    end;

    ---------------------------------------------------------------
    -- Take stage: the line read from the buffer in the last cycle.  It is
    -- squashed when the slot's generation moved since the read (a poison
    -- or a dropped line in the read cycle) or the slot is poisoned now.
    undefine tk;
    tk.v := ord.v;
    if ord.v then
      tk := ord;
      tk.dead := false;
      if RULE_GEN & ord.lg != o[ord.s].lg then
        cover "take squashed by the generation" true;
        tk.dead := true;
      end;
      if RULE_SQUASH_TAKEN & p[ord.s] then
        cover "take squashed by a poison in the take cycle" true;
        tk.dead := true;
      end;
      -- the registered read clears the ready bit
      slot[ord.s].bv := false;
    end;

    ---------------------------------------------------------------
    -- Registered arrival: the slot checks act on the copy of the last cycle.
    use := false;
    if oin.v then
      alias w : slot[oin.s] do
        if oin.stray then
          -- not the slot's line: it has overwritten the row
          if o[oin.s].bv & !p[oin.s] & RULE_STRAY_DROP then
            w.bv := false;
            w.lg := !w.lg;
            w.rs := R_REQ;         -- read the same level again
          end;
        elsif oin.dead then
          -- the line of a poisoned read: discard it and refetch
          cover "line of a poisoned walk discarded" true;
          if !w.wt then error "discarded line for a slot that does not wait for it"; end;
          if w.rs = R_MREG | w.rs = R_MEM then error "discarded line while the walk has another read in flight"; end;
          w.wt := false;
          w.rs := R_REQ;
          undefine w.rlvl;
          undefine w.rvec;
        else
          use := true;
          if p[oin.s] then
            cover "poison in the check cycle wins over the acceptance" true;
          else
            if o[oin.s].bv then error "accepted a line while the slot has a line waiting"; end;
            w.bv := true;
          end;
        end;
      endalias;
    end;

    -- Take queue and buffer read: only in a cycle with no line at the pins.
    -- Empty queue: read the arriving line at once.  Ready head: read and pop
    -- it.  Head whose line was dropped: pop it without a read, in any cycle.
    direct := false;
    pop := false;
    undefine rd;
    rd.v := false;
    if tqn = 0 then
      if oin.v & mr = NSLOT then
        direct := true;
        ReadRow(oin.s, use, o[oin.s].lg);
      elsif use & mr != NSLOT then
        cover "a line at the pins delays the read of the line before it" true;
      end;
    elsif o[tq[0]].bv then
      if mr = NSLOT then
        cover "a line that waited is read" true;
        ReadRow(tq[0], true, o[tq[0]].lg);
        pop := true;
      end;
    else
      cover "dropped head popped" true;
      pop := true;
    end;
    if pop then
      for i : 0..NSLOT-2 do
        if i + 1 < tqn then tq[i] := tq[i+1]; end;
      end;
      undefine tq[tqn-1];
      tqn := tqn - 1;
    end;
    if use & !direct then
      -- (a refetched line that finds its slot's dropped entry still queued
      -- takes that entry; it needs a head blocked for several cycles, which
      -- two slots cannot produce, so the unit test of the engine covers it)
      if !Queued(oin.s) then
        if tqn = NSLOT then error "take queue overflow"; end;
        tq[tqn] := oin.s;
        tqn := tqn + 1;
      end;
    end;

    ---------------------------------------------------------------
    -- Memory: the line at the pins is written into the slot's row, and
    -- valid and slot are registered.
    undefine rin;
    rin.v := false;
    if mr != NSLOT then
      alias w : slot[mr] do
        rin.v := true;
        rin.s := mr;
        if o[mr].rs = R_MEM then
          rin.stray := false;
          rin.dead := w.wt;      -- includes a poison in this cycle
          w.bjunk := false;
          w.bgz := p[mr];
          w.blvl := w.rlvl;
          w.bvec := w.rvec;
          w.rs := R_NONE;
          undefine w.rlvl;
          undefine w.rvec;
        else
          nstray := nstray + 1;
          rin.stray := true;
          rin.dead := false;
          w.bjunk := true;
          w.bgz := false;
          undefine w.blvl;
          undefine w.bvec;
        end;
      endalias;
    end;

    -- Keep the state small: a row that no stage will read again, and a
    -- generation bit that no read stage holds, are forgotten.  A row is
    -- read only while its ready bit is set or in the cycle after its line
    -- arrived, and only the equality of a generation with the registered
    -- copy matters.
    for s : SlotId do
      if !slot[s].bv & !(rin.v & rin.s = s & !rin.stray) then
        undefine slot[s].blvl;
        undefine slot[s].bvec;
        slot[s].bjunk := false;
        slot[s].bgz := false;
      end;
      if !(rd.v & rd.s = s) then
        slot[s].lg := false;
      end;
    end;

    -- Memory request register: the read of the last cycle is handshaken.
    if omrv then
      slot[omrs].rs := R_MEM;
    end;
    mrv := false;
    undefine mrs;
    -- Issue arbiter: the lowest slot with a read request that is not being
    -- poisoned in this cycle, never in the cycle after a load (one issue in
    -- two cycles).  The entry is read from memory now.
    pick := NSLOT;
    lastld := false;
    if !olastld then
      for s : SlotId do
        if o[s].rs = R_REQ & !p[s] & pick = NSLOT & o[s].st = S_WALK then pick := s; end;
      end;
    end;
    if pick != NSLOT then
      alias w : slot[pick] do
        if w.pz then
          -- the refetch: restore the permissions kept with the frame
          if !RULE_DROP_AT_POISON then DropBelow(pick, w.rl); end;
          if RULE_PERM = 0 then
            for k : Lvl do
              if k > w.rl then w.pacc[k] := w.fv[w.rl][k]; else w.pacc[k] := NONE; end;
            end;
          elsif RULE_PERM = 2 then
            for k : Lvl do w.pacc[k] := NONE; end;
          end;
          w.cur := w.rl;
          w.pz := false;
          undefine w.rl;
        end;
        if w.cur < TOP then
          if !w.held[w.cur] then error "read through a table frame that the walk does not hold"; end;
          w.rvec := w.fv[w.cur];
        else
          undefine w.rvec;
        end;
        w.rvec[w.cur] := mem[Ent(w.cur, w.page)];
        w.rlvl := w.cur;
        w.rs := R_MREG;
        mrv := true;
        mrs := pick;
        lastld := true;
      endalias;
    end;

    ---------------------------------------------------------------
    -- Lookup stage 3: select and resolve.
    for s : SlotId do
      if o[s].st = S_LK3 then
        alias w : slot[s] do
          w.st := S_WALK;
          w.rs := R_REQ;
          if w.pz then
            cover "poisoned lookup restarts" true;
            w.cur := TOP;
          else
            d := 0;
            for l : DLvl do
              if olrh[l] then
                w.held[l-1] := true;
                w.fv[l-1] := olrw[l];
                if d = 0 then d := l; end;
              end;
            end;
            if d = 0 then
              w.cur := TOP;
            else
              cover "lookup hit" true;
              for k : Lvl do
                if k >= d then w.pacc[k] := olrw[d][k]; end;
              end;
              w.cur := d - 1;
            end;
          end;
        endalias;
      end;
    end;
    undefine lrh;
    undefine lrw;
    -- Lookup stage 2: the directory read; every lookup misses in a sweep.
    for s : SlotId do
      if o[s].st = S_LK2 then
        slot[s].st := S_LK3;
        for l : DLvl do
          lrh[l] := dirv[l] & !swon;
          if lrh[l] then lrw[l] := dirw[l]; end;
        end;
      end;
    end;

    ---------------------------------------------------------------
    -- Directory: sweep start, install writes (the port register drives
    -- the macros in lookup cycle 1, and lookups come first).
    iqwrite := false;
    if swstart then
      for l : DLvl do dirv[l] := false; end;
      undefine dirw;
      undefine iql; undefine iqw; iqn := 0;
      sw := SWLEN - 1;
      cover "sweep starts" true;
    elsif sw > 0 then
      sw := sw - 1;
    elsif iqn > 0 & !oprv then
      iqwrite := true;
    end;
    if iqwrite then
      CheckPath(0, iql[0], iqw[0]);
      dirv[iql[0]] := true;
      dirw[iql[0]] := iqw[0];
      for i : 0..IQCAP-2 do
        if i + 1 < iqn then iql[i] := iql[i+1]; iqw[i] := iqw[i+1]; else undefine iql[i]; undefine iqw[i]; end;
      end;
      undefine iql[IQCAP-1]; undefine iqw[IQCAP-1];
      iqn := iqn - 1;
    end;

    ---------------------------------------------------------------
    -- Port register: written into a free slot at the end of cycle 1.
    if oprv then
      a := NSLOT;
      for s : SlotId do
        if o[s].st = S_FREE & a = NSLOT then a := s; end;
      end;
      if a = NSLOT then error "port register has no free slot"; end;
      alias w : slot[a] do
        w.st := S_LK2;
        w.page := oprp;
        w.gen := !w.gen;
        w.cur := 2;
        if !RULE_LOOKUP_LEVEL2 then w.cur := TOP; end;
        w.pz := oprz | ppr;
        if w.pz then w.rl := TOP; end;
        w.wt := false;
        w.rs := R_NONE;
        for k : FLvl do w.held[k] := false; end;
        for k : Lvl do w.pacc[k] := NONE; end;
        w.bv := false;
      endalias;
    end;
    -- Request handshake.
    prv := false;
    undefine prp;
    undefine prz;
    if orqv & ordy then
      prv := true;
      prp := rqp;
      prz := false;
      rqv := false;
      undefine rqp;
    end;
    if rq != NPAGE then
      rqv := true;
      rqp := rq;
      nreq := nreq + 1;
    end;
    -- Ready flop: a slot is free beyond the one the port register takes.
    if prv then rdy := NFree() >= 2; else rdy := NFree() >= 1; end;

    ---------------------------------------------------------------
    -- Invalidation port: register the next message.
    invv := false;
    undefine inve;
    undefine invver;
    if iv then
      invv := true;
      inve := swq[0];
      invver := swqv[0];
      for i : 0..NCHG-2 do
        if i + 1 < swn then swq[i] := swq[i+1]; swqv[i] := swqv[i+1]; else undefine swq[i]; undefine swqv[i]; end;
      end;
      undefine swq[NCHG-1]; undefine swqv[NCHG-1];
      swn := swn - 1;
    end;
    end;
  end;
end;

liveness "every walk can finish and the block can drain"
  !CHECK_DRAIN | Drained();

cover "response valid after two changes" outv & nchg = NCHG & swn = 0 & !invv;
