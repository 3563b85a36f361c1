-- -----------------------------------------------------------------------------
-- messages.m    Message-level model of the sequencer ordering protocol
-- -----------------------------------------------------------------------------

const
  NPAIR  : 2;
  NTRK   : 2;
  NTAG   : 4;     -- trackers 0..NTRK-1, migration slots NTRK..NTRK+NPAIR-1
  QLEN   : 1;     -- link and return queue depth per port
  FLEN   : 2;     -- expected-tag FIFO depth per port
  REQS   : 3;     -- mesh requests per run
  FAULTS : 1;     -- wrong tags per run
  MAXV   : 4;

type
  pair_t  : 0..NPAIR-1;
  ptr_t   : 0..NPAIR;
  half_t  : 0..1;
  port_t  : 0..1;
  trk_t   : 0..NTRK-1;
  tag_t   : 0..NTAG-1;
  ver_t   : 0..MAXV;
  qcnt_t  : 0..QLEN;
  fcnt_t  : 0..FLEN;
  wcnt_t  : 0..NTRK;

  cls_t   : enum { OLD, LOCKED, LS };
  phase_t : enum { WAIT, WDONE, RDPAIR, WBRDY, WBOUT };
  mode_t  : enum { NORMAL, MIGRATE, LOCKSTEP };
  kind_t  : enum { K_OLD, K_LS, K_RMW, K_MIG };

  -- memory cell: old format holds v[port], lockstep holds the pair's codeword
  cell_t : record
    ls : boolean;
    v  : array [half_t] of ver_t;
  end;

  cmd_t : record
    wr   : boolean;
    pair : pair_t;
    tag  : tag_t;
    data : cell_t;
  end;

  ret_t : record
    tag  : tag_t;
    data : cell_t;
  end;

  exp_t : record
    kind : kind_t;
    tag  : tag_t;
    pair : pair_t;
    half : half_t;
    ev   : ver_t;
  end;

  half_reg_t : record
    full : boolean;
    bad  : boolean;
    ent  : exp_t;
    data : cell_t;
  end;

  line_t : record
    pair : pair_t;
    half : half_t;
    ver  : ver_t;
  end;

  trk_rec_t : record
    valid  : boolean;
    wr     : boolean;
    pair   : pair_t;
    half   : half_t;
    cls    : cls_t;
    phase  : phase_t;
    predv  : boolean;
    pred   : trk_t;
    tail   : boolean;
    parked : boolean;
    ver    : ver_t;
    pv     : ver_t;
    wbacc  : array [port_t] of boolean;
    older  : array [trk_t] of boolean;
  end;

  mslot_t : record
    inh : array [port_t] of boolean;
    hv  : array [port_t] of ver_t;
    acc : array [port_t] of boolean;
  end;

var
  -- block
  trk     : array [trk_t] of trk_rec_t;
  woq     : array [0..NTRK-1] of trk_t;
  woqn    : wcnt_t;
  fifo    : array [port_t] of array [0..FLEN-1] of exp_t;
  fifon   : array [port_t] of fcnt_t;
  gath    : array [port_t] of half_reg_t;
  mode    : mode_t;
  migrun  : boolean;
  cursor  : ptr_t;
  wb      : ptr_t;
  mr      : ptr_t;
  issue   : ptr_t;
  dw      : ptr_t;
  drain   : boolean;
  mslot   : array [pair_t] of mslot_t;
  protoerr: boolean;

  -- links and controllers
  linkq   : array [port_t] of array [0..QLEN-1] of cmd_t;
  linkn   : array [port_t] of qcnt_t;
  retq    : array [port_t] of array [0..QLEN-1] of ret_t;
  retn    : array [port_t] of qcnt_t;
  mem     : array [port_t] of array [pair_t] of cell_t;

  -- mesh side and reference
  wdq     : array [0..NTRK-1] of line_t;
  wdqn    : wcnt_t;
  latest  : array [pair_t] of array [half_t] of ver_t;
  failed  : array [pair_t] of array [half_t] of array [ver_t] of boolean;
  reqs    : 0..REQS;
  faults  : 0..FAULTS;

-- ============================================================================
-- Helpers
-- ============================================================================

function expected(p : pair_t; s : half_t; ev : ver_t) : ver_t;
var v : ver_t;
begin
  v := ev;
  while v > 0 & failed[p][s][v] do
    v := v - 1;
  end;
  return v;
end;

function mig_out() : boolean;
begin
  return exists s : port_t do
           exists i : 0..FLEN-1 do
             i < fifon[s] & fifo[s][i].kind = K_MIG
           end
         end;
end;

function free_trk() : boolean;
begin
  return exists t : trk_t do !trk[t].valid end;
end;

function mig_blocked(p : pair_t) : boolean;
begin
  return exists t : trk_t do
           trk[t].valid & trk[t].cls = OLD & trk[t].phase = WAIT & trk[t].pair = p
         end;
end;

procedure push_cmd(s : port_t; wr : boolean; p : pair_t; tag : tag_t; d : cell_t);
begin
  assert linkn[s] < QLEN "link queue overflow";
  linkq[s][linkn[s]].wr   := wr;
  linkq[s][linkn[s]].pair := p;
  linkq[s][linkn[s]].tag  := tag;
  if wr then
    linkq[s][linkn[s]].data := d;
  end;
  linkn[s] := linkn[s] + 1;
end;

procedure pop_cmd(s : port_t);
var i : 0..QLEN;
begin
  i := 1;
  while i < linkn[s] do
    linkq[s][i - 1] := linkq[s][i];
    i := i + 1;
  end;
  linkn[s] := linkn[s] - 1;
  undefine linkq[s][linkn[s]];
end;

procedure push_exp(s : port_t; k : kind_t; tag : tag_t; p : pair_t; h : half_t; ev : ver_t);
begin
  assert fifon[s] < FLEN "expected-tag FIFO overflow";
  fifo[s][fifon[s]].kind := k;
  fifo[s][fifon[s]].tag  := tag;
  fifo[s][fifon[s]].pair := p;
  fifo[s][fifon[s]].half := h;
  fifo[s][fifon[s]].ev   := ev;
  fifon[s] := fifon[s] + 1;
end;

procedure pop_exp(s : port_t);
begin
  for i := 0 to FLEN - 2 do
    if i + 1 < fifon[s] then
      fifo[s][i] := fifo[s][i + 1];
    end;
  end;
  fifon[s] := fifon[s] - 1;
  undefine fifo[s][fifon[s]];
end;

procedure pop_ret(s : port_t);
var i : 0..QLEN;
begin
  i := 1;
  while i < retn[s] do
    retq[s][i - 1] := retq[s][i];
    i := i + 1;
  end;
  retn[s] := retn[s] - 1;
  undefine retq[s][retn[s]];
end;

procedure pop_woq();
begin
  assert woqn = wdqn "write-order queue and ms_wd out of step";
  for i := 0 to NTRK - 2 do
    if i + 1 < woqn then
      woq[i] := woq[i + 1];
      wdq[i] := wdq[i + 1];
    end;
  end;
  woqn := woqn - 1;
  wdqn := wdqn - 1;
  undefine woq[woqn];
  undefine wdq[wdqn];
end;

procedure free(t : trk_t);
begin
  for u : trk_t do
    if trk[u].valid & u != t then
      if trk[u].predv & trk[u].pred = t then
        trk[u].predv := false;
        undefine trk[u].pred;
      end;
      trk[u].older[t] := false;
    end;
  end;
  undefine trk[t];
  trk[t].valid := false;
end;

-- Requests to one pair issue in arrival order.
procedure check_order(t : trk_t);
begin
  for u : trk_t do
    if trk[u].valid & u != t & trk[u].pair = trk[t].pair then
      assert !trk[u].older[t] "request issued ahead of an older request to its pair";
    end;
  end;
end;

procedure release(p : pair_t; c : cls_t);
begin
  for t : trk_t do
    if trk[t].valid & trk[t].cls = LOCKED & trk[t].pair = p then
      trk[t].cls := c;
    end;
  end;
end;

procedure discard(q : pair_t);
begin
  if q < issue then
    issue := q;
    mr    := q;
    assert wb <= q "write-back started for a discarded pair";
  end;
  drain := true;
end;

procedure old_cell(var c : cell_t; s : half_t; v : ver_t);
begin
  c.ls      := false;
  c.v[s]    := v;
  c.v[1 - s] := 0;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for t : trk_t do
    undefine trk[t];
    trk[t].valid := false;
  end;
  undefine woq;
  woqn := 0;
  undefine fifo;
  for s : port_t do
    fifon[s] := 0;
    undefine gath[s];
    gath[s].full := false;
    linkn[s] := 0;
    retn[s] := 0;
    for p : pair_t do
      mem[s][p].ls := false;
      mem[s][p].v[0] := 0;
      mem[s][p].v[1] := 0;
    end;
  end;
  undefine linkq;
  undefine retq;
  mode := MIGRATE;
  migrun := true;
  cursor := 0;
  wb := 0;
  mr := 0;
  issue := 0;
  dw := 0;
  drain := false;
  undefine mslot;
  protoerr := false;
  undefine wdq;
  wdqn := 0;
  for p : pair_t do
    for h : half_t do
      latest[p][h] := 0;
      for v : ver_t do
        failed[p][h][v] := false;
      end;
    end;
  end;
  reqs := REQS;
  faults := FAULTS;
end;

-- ============================================================================
-- Mesh requests
-- ============================================================================

ruleset p : pair_t; h : half_t; w : boolean do
  rule "ms_req accepted"
    reqs > 0 & free_trk() & (!w | latest[p][h] < MAXV)
  ==>
  var t : trk_t;
  begin
    t := 0;
    while trk[t].valid do
      t := t + 1;
    end;

    undefine trk[t];
    trk[t].valid  := true;
    trk[t].wr     := w;
    trk[t].pair   := p;
    trk[t].half   := h;
    trk[t].phase  := WAIT;
    trk[t].parked := false;
    trk[t].wbacc[0] := false;
    trk[t].wbacc[1] := false;

    -- format class
    if mode = NORMAL then
      trk[t].cls := OLD;
    elsif mode = LOCKSTEP then
      trk[t].cls := LS;
    elsif p < cursor then
      trk[t].cls := LS;
    elsif p < issue then
      trk[t].cls := LOCKED;
    else
      trk[t].cls := OLD;
    end;

    -- same-pair chain
    trk[t].predv := false;
    for u : trk_t do
      if u != t & trk[u].valid & trk[u].pair = p & trk[u].tail then
        assert !trk[t].predv "two tails for one pair";
        trk[t].predv := true;
        trk[t].pred  := u;
        trk[u].tail  := false;
      end;
    end;
    trk[t].tail := true;

    -- age
    for u : trk_t do
      trk[t].older[u] := false;
      if u != t & trk[u].valid then
        trk[u].older[t] := true;
      end;
    end;

    if w then
      latest[p][h] := latest[p][h] + 1;
      trk[t].ver := latest[p][h];
      wdq[wdqn].pair := p;
      wdq[wdqn].half := h;
      wdq[wdqn].ver  := latest[p][h];
      wdqn := wdqn + 1;
      woq[woqn] := t;
      woqn := woqn + 1;
    else
      trk[t].ver := latest[p][h];
    end;

    reqs := reqs - 1;
  end;
end;

-- ============================================================================
-- Tracker issue
-- ============================================================================

ruleset t : trk_t do
  alias tr : trk[t] do

  rule "old read issues"
    tr.valid & !tr.wr & tr.phase = WAIT & !tr.predv & tr.cls = OLD &
    linkn[tr.half] < QLEN & fifon[tr.half] < FLEN
  ==>
  var d : cell_t;
  begin
    check_order(t);
    undefine d;
    push_cmd(tr.half, false, tr.pair, t, d);
    push_exp(tr.half, K_OLD, t, tr.pair, tr.half, tr.ver);
    free(t);
  end;

  rule "lockstep read issues"
    tr.valid & !tr.wr & tr.phase = WAIT & !tr.predv & tr.cls = LS &
    linkn[0] < QLEN & linkn[1] < QLEN & fifon[0] < FLEN & fifon[1] < FLEN
  ==>
  var d : cell_t;
  begin
    check_order(t);
    undefine d;
    for s : port_t do
      push_cmd(s, false, tr.pair, t, d);
      push_exp(s, K_LS, t, tr.pair, tr.half, tr.ver);
    end;
    free(t);
  end;

  rule "head write issues with its line"
    tr.valid & tr.wr & tr.phase = WAIT & !tr.predv & tr.cls = OLD & !tr.parked &
    woqn > 0 & woq[0] = t & wdqn > 0 & linkn[tr.half] < QLEN
  ==>
  var d : cell_t;
  begin
    assert wdq[0].pair = tr.pair & wdq[0].half = tr.half & wdq[0].ver = tr.ver
      "ms_wd line taken by the wrong write";
    check_order(t);
    old_cell(d, tr.half, wdq[0].ver);
    push_cmd(tr.half, true, tr.pair, t, d);
    pop_woq();
    tr.phase := WDONE;
  end;

  rule "head write parks its line"
    tr.valid & tr.wr & tr.phase != WDONE & !tr.parked &
    (tr.predv | tr.cls != OLD) &
    woqn > 0 & woq[0] = t & wdqn > 0
  ==>
  begin
    assert wdq[0].pair = tr.pair & wdq[0].half = tr.half & wdq[0].ver = tr.ver
      "ms_wd line parked by the wrong write";
    tr.parked := true;
    pop_woq();
  end;

  rule "parked old write issues"
    tr.valid & tr.wr & tr.phase = WAIT & !tr.predv & tr.cls = OLD & tr.parked &
    linkn[tr.half] < QLEN
  ==>
  var d : cell_t;
  begin
    check_order(t);
    old_cell(d, tr.half, tr.ver);
    push_cmd(tr.half, true, tr.pair, t, d);
    tr.phase := WDONE;
  end;

  rule "read-modify-write reads the pair"
    tr.valid & tr.wr & tr.phase = WAIT & !tr.predv & tr.cls = LS & tr.parked &
    linkn[0] < QLEN & linkn[1] < QLEN & fifon[0] < FLEN & fifon[1] < FLEN
  ==>
  var d : cell_t;
  begin
    check_order(t);
    undefine d;
    for s : port_t do
      push_cmd(s, false, tr.pair, t, d);
      push_exp(s, K_RMW, t, tr.pair, tr.half, tr.ver);
    end;
    tr.phase := RDPAIR;
  end;

  rule "read-modify-write writes back"
    tr.valid & tr.phase = WBRDY & linkn[0] < QLEN & linkn[1] < QLEN
  ==>
  var d : cell_t;
  begin
    d.ls := true;
    d.v[tr.half] := tr.ver;
    d.v[1 - tr.half] := tr.pv;
    for s : port_t do
      push_cmd(s, true, tr.pair, t, d);
    end;
    tr.phase := WBOUT;
  end;

  endalias;
end;

-- ============================================================================
-- Migration engine
-- ============================================================================

rule "engine reserves ISSUE"
  mode = MIGRATE & migrun & issue < NPAIR & !drain
==>
begin
  undefine mslot[issue];
  mslot[issue].inh[0] := false;
  mslot[issue].inh[1] := false;
  mslot[issue].acc[0] := false;
  mslot[issue].acc[1] := false;
  issue := issue + 1;
  dw := issue;
end;

rule "engine reads MR"
  mr < issue & !mig_blocked(mr) &
  linkn[0] < QLEN & linkn[1] < QLEN & fifon[0] < FLEN & fifon[1] < FLEN
==>
var d : cell_t;
begin
  undefine d;
  for s : port_t do
    push_cmd(s, false, mr, NTRK + mr, d);
    push_exp(s, K_MIG, NTRK + mr, mr, s, 0);
  end;
  mr := mr + 1;
end;

rule "engine writes back WB"
  wb < mr & mslot[wb].inh[0] & mslot[wb].inh[1] &
  linkn[0] < QLEN & linkn[1] < QLEN
==>
var d : cell_t;
begin
  d.ls := true;
  d.v[0] := mslot[wb].hv[0];
  d.v[1] := mslot[wb].hv[1];
  for s : port_t do
    push_cmd(s, true, wb, NTRK + wb, d);
  end;
  wb := wb + 1;
end;

rule "CURSOR advances"
  cursor < wb & mslot[cursor].acc[0] & mslot[cursor].acc[1]
==>
begin
  release(cursor, LS);
  undefine mslot[cursor];
  cursor := cursor + 1;
end;

rule "discard walk step"
  dw > issue
==>
begin
  release(dw - 1, OLD);
  undefine mslot[dw - 1];
  dw := dw - 1;
end;

rule "drain ends"
  drain & dw = issue & !mig_out()
==>
begin
  drain := false;
end;

rule "migration finishes"
  mode = MIGRATE & cursor = NPAIR & issue = NPAIR & !drain
==>
begin
  mode := LOCKSTEP;
  migrun := false;
end;

rule "firmware resumes the migration"
  mode = MIGRATE & !migrun
==>
begin
  migrun := true;
end;

-- ============================================================================
-- Controllers
-- ============================================================================

ruleset s : port_t do

  rule "controller accepts a write"
    linkn[s] > 0 & linkq[s][0].wr
  ==>
  var tag : tag_t;
      p   : pair_t;
      q   : pair_t;
  begin
    tag := linkq[s][0].tag;
    p := linkq[s][0].pair;
    mem[s][p] := linkq[s][0].data;
    pop_cmd(s);

    -- write done back to its owner
    if tag < NTRK then
      alias tr : trk[tag] do
        if tr.valid & tr.phase = WDONE & tr.half = s & tr.pair = p then
          free(tag);
        elsif tr.valid & tr.phase = WBOUT & !tr.wbacc[s] & tr.pair = p then
          tr.wbacc[s] := true;
          if tr.wbacc[1 - s] then
            free(tag);
          end;
        else
          error "unexpected write done for a tracker";
        end;
      endalias;
    else
      q := tag - NTRK;
      if q = p & q >= cursor & q < wb & !mslot[q].acc[s] then
        mslot[q].acc[s] := true;
      else
        error "unexpected write done for a migration slot";
      end;
    end;
  end;

  rule "controller accepts a read"
    linkn[s] > 0 & !linkq[s][0].wr & retn[s] < QLEN
  ==>
  begin
    retq[s][retn[s]].tag  := linkq[s][0].tag;
    retq[s][retn[s]].data := mem[s][linkq[s][0].pair];
    retn[s] := retn[s] + 1;
    pop_cmd(s);
  end;

  ruleset f : boolean do
  rule "read burst returns"
    retn[s] > 0 & (!f | faults > 0) &
    (fifon[s] = 0 | (fifo[s][0].kind != K_LS & fifo[s][0].kind != K_RMW) | !gath[s].full)
  ==>
  var ok : boolean;
      e  : exp_t;
      d  : cell_t;
  begin
    assert fifon[s] > 0 "read data with the expected-tag FIFO empty";
    e := fifo[s][0];
    d := retq[s][0].data;
    assert f | retq[s][0].tag = e.tag "controller returned out of command order";
    ok := !f;
    if f then
      faults := faults - 1;
      protoerr := true;
      migrun := false;
    end;
    pop_ret(s);
    pop_exp(s);

    switch e.kind
    case K_OLD:
      if ok then
        assert !d.ls "old-format read of a lockstep pair";
        assert d.v[s] = expected(e.pair, s, e.ev) "read returned a stale or lost write";
      end;

    case K_LS, K_RMW:
      gath[s].full := true;
      gath[s].bad  := !ok;
      gath[s].ent  := e;
      gath[s].data := d;

    case K_MIG:
      if e.pair >= issue then
        -- discarded pair, drained
      elsif !ok then
        discard(e.pair);
      else
        assert !d.ls "migration read of a lockstep pair";
        assert !mslot[e.pair].inh[s] "unexpected migration half";
        mslot[e.pair].inh[s] := true;
        mslot[e.pair].hv[s]  := d.v[s];
      end;
    end;
  end;
  end;
end;

-- ============================================================================
-- Lockstep gather
-- ============================================================================

rule "gather pairs two halves"
  gath[0].full & gath[1].full
==>
var e   : exp_t;
    bad : boolean;
begin
  e := gath[0].ent;
  assert gath[1].ent.tag = e.tag & gath[1].ent.kind = e.kind & gath[1].ent.pair = e.pair
    "lockstep halves out of step";
  bad := gath[0].bad | gath[1].bad;
  if !bad then
    assert gath[0].data.ls & gath[1].data.ls "lockstep read of an old-format pair";
    assert gath[0].data = gath[1].data "torn lockstep pair";
  end;

  if e.kind = K_LS then
    if !bad then
      assert gath[0].data.v[e.half] = expected(e.pair, e.half, e.ev)
        "read returned a stale or lost write";
    end;
  else
    alias tr : trk[e.tag] do
      if !(tr.valid & tr.phase = RDPAIR & tr.pair = e.pair) then
        error "unexpected lockstep data for a read-modify-write";
      end;
      if bad then
        failed[tr.pair][tr.half][tr.ver] := true;
        free(e.tag);
      else
        tr.pv := gath[0].data.v[1 - tr.half];
        tr.phase := WBRDY;
      end;
    endalias;
  end;

  for s : port_t do
    undefine gath[s];
    gath[s].full := false;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a write issues only with its line"
  forall t : trk_t do
    (trk[t].valid & trk[t].wr & trk[t].phase != WAIT) ->
    (trk[t].parked | trk[t].phase = WDONE)
  end;

invariant "one issued request per pair"
  forall p : pair_t do
    forall t : trk_t do
      forall u : trk_t do
        (t != u & trk[t].valid & trk[u].valid & trk[t].pair = p & trk[u].pair = p)
        -> (trk[t].phase = WAIT | trk[u].phase = WAIT)
      end
    end
  end;

invariant "read-modify-write never on a migrating pair"
  forall t : trk_t do
    (trk[t].valid & trk[t].phase != WAIT & trk[t].cls != OLD & mode = MIGRATE)
    -> trk[t].pair < cursor
  end;

invariant "migration reads only after older requests issued"
  forall t : trk_t do
    (trk[t].valid & trk[t].cls = OLD & trk[t].phase = WAIT) -> trk[t].pair >= mr
  end;

invariant "locked trackers lie in the reserved window"
  forall t : trk_t do
    (trk[t].valid & trk[t].cls = LOCKED) -> (trk[t].pair >= cursor & trk[t].pair < dw)
  end;

invariant "memory holds every completed write"
  (forall t : trk_t do !trk[t].valid end & wdqn = 0 &
   forall s : port_t do linkn[s] = 0 & retn[s] = 0 & fifon[s] = 0 end)
  ->
  forall p : pair_t do
    forall h : half_t do
      (p < wb -> (mem[0][p].ls & mem[1][p].ls & mem[0][p] = mem[1][p] &
                  mem[0][p].v[h] = expected(p, h, latest[p][h])))
      &
      (p >= wb -> (!mem[h][p].ls & mem[h][p].v[h] = expected(p, h, latest[p][h])))
    end
  end;

liveness "every request completes"
  forall t : trk_t do !trk[t].valid end & wdqn = 0 &
  forall s : port_t do fifon[s] = 0 end;

liveness "the migration finishes"
  mode = LOCKSTEP;

-- ============================================================================
-- Collisions reached
-- ============================================================================

cover "request waits behind one to its pair"
  exists t : trk_t do trk[t].valid & trk[t].predv end;

cover "old request on a reserved pair"
  exists t : trk_t do
    trk[t].valid & trk[t].cls = OLD & trk[t].phase = WAIT & trk[t].pair < issue
  end;

cover "locked write parked"
  exists t : trk_t do trk[t].valid & trk[t].cls = LOCKED & trk[t].parked end;

cover "read-modify-write write-back in flight"
  exists t : trk_t do trk[t].valid & trk[t].phase = WBOUT end;

cover "discard walk over a locked request"
  dw > issue & exists t : trk_t do trk[t].valid & trk[t].cls = LOCKED end;

cover "drain with migration reads in flight"
  drain & mig_out();

cover "migration finished after a protocol error"
  mode = LOCKSTEP & protoerr;
