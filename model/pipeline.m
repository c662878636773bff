-- Tinian-PTW: cycle model of the walk pipeline under invalidation.
--
-- One rule, "cycle", is one clock cycle: it computes every register of the
-- next cycle from the registers of this cycle and the inputs of this cycle
-- (request valid, memory response, response ready, invalidation valid),
-- which the ruleset chooses.  Software changes memory between cycles.
--
-- Registers: request port register, lookup stages 2 and 3, slot table (two
-- slots), read request per slot, memory request register, reads at memory,
-- memory response input register, line buffer with ready bits, take stage,
-- commit stage, install queue (four entries), directory (one word for each
-- of levels 2 and 3), sweep counter, invalidation register, response queue
-- (one entry with a valid bit), output register.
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
    bv   : boolean;               -- line buffer ready bit
    blvl : Lvl;
    bvec : Vec;
    lvec : Vec;                   -- ghost: path of the response
  end;

  LineReg : record
    v    : boolean;
    s    : SlotId;
    lvl  : Lvl;
    vec  : Vec;
    dead : boolean;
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
  rin  : LineReg;                 -- memory response input register
  tk   : LineReg;                 -- take stage register (committed next cycle)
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
  return slot[mr].rs = R_MEM;
end;

procedure FreeSlot(s : SlotId);
var g : boolean;
begin
  g := slot[s].gen;
  undefine slot[s];
  slot[s].st := S_FREE;
  slot[s].gen := g;
  slot[s].rs := R_NONE;
  slot[s].bv := false;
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
  end;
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
  var oin : LineReg;
  var otk : LineReg;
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
  var otook : boolean;                 -- take stage took a line from the buffer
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
    otk := tk;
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
            -- (a buffered line is never present: the take stage is free in
            -- every cycle, so each line is taken by the bypass)
            w.bv := false;
            undefine w.blvl;
            undefine w.bvec;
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
        else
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
    -- Take stage: one ready line from the buffer, or the registered line
    -- by the bypass when the buffer has none.
    undefine tk;
    tk.v := false;
    otook := false;
    pick := NSLOT;
    for s : SlotId do
      if o[s].bv & pick = NSLOT then pick := s; end;
    end;
    if pick != NSLOT then
      tk.v := true;
      tk.s := pick;
      tk.lvl := o[pick].blvl;
      tk.vec := o[pick].bvec;
      tk.dead := p[pick];
      if !p[pick] then
        slot[pick].bv := false;
        undefine slot[pick].blvl;
        undefine slot[pick].bvec;
      end;
      otook := true;
    end;
    if oin.v then
      if oin.dead then
        -- the line of a poisoned read: discard it and refetch
        cover "line of a poisoned walk discarded" true;
        alias w : slot[oin.s] do
          if !w.wt then error "discarded line for a slot that does not wait for it"; end;
          if w.rs = R_MREG | w.rs = R_MEM then error "discarded line while the walk has another read in flight"; end;
          w.wt := false;
          w.rs := R_REQ;
          undefine w.rlvl;
          undefine w.rvec;
        endalias;
      elsif !otook then
        cover "bypass takes the registered line" true;
        if p[oin.s] then cover "bypass take in the compare cycle" true; end;
        tk.v := true;
        tk.s := oin.s;
        tk.lvl := oin.lvl;
        tk.vec := oin.vec;
        tk.dead := p[oin.s];
      elsif !p[oin.s] then
        if slot[oin.s].bv then error "line buffer entry written twice"; end;
        slot[oin.s].bv := true;
        slot[oin.s].blvl := oin.lvl;
        slot[oin.s].bvec := oin.vec;
      end;
    end;
    if !RULE_SQUASH_TAKEN & tk.v then
      -- the poison of the take cycle does not reach the commit
      tk.dead := false;
    end;

    ---------------------------------------------------------------
    -- Memory: the line at the pins enters the input register.
    undefine rin;
    rin.v := false;
    if mr != NSLOT then
      alias w : slot[mr] do
        rin.v := true;
        rin.s := mr;
        rin.lvl := w.rlvl;
        rin.vec := w.rvec;
        rin.dead := w.wt;      -- includes a poison in this cycle
        w.rs := R_NONE;
        undefine w.rlvl;
        undefine w.rvec;
      endalias;
    end;
    -- Memory request register: the read of the last cycle is handshaken.
    if omrv then
      slot[omrs].rs := R_MEM;
    end;
    mrv := false;
    undefine mrs;
    -- Issue arbiter: the lowest slot with a read request that is not being
    -- poisoned in this cycle.  The entry is read from memory now.
    pick := NSLOT;
    for s : SlotId do
      if o[s].rs = R_REQ & !p[s] & pick = NSLOT & o[s].st = S_WALK then pick := s; end;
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
  Drained();

cover "response valid after two changes" outv & nchg = NCHG & swn = 0 & !invv;
