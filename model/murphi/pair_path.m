-- -----------------------------------------------------------------------------
-- pair_path.m    Cycle model of a port's read path and its bank
-- -----------------------------------------------------------------------------

const
  NMIG   : 3;            -- migration halves, one per pair
  NOLD   : 1;            -- old-format lines
  NITEM  : NMIG + NOLD;  -- migration halves first, then old-format lines
  FAULTS : 1;            -- wrong tags per run
  ROOMW  : 11;           -- longest wait of a migration burst for room

type
  item_t  : 0..NITEM-1;
  bit_t   : 0..1;
  slot_t  : 0..1;
  cnt_t   : 0..3;
  wait_t  : 0..ROOMW+1;

  row_t : record
    item : item_t;
    beat : bit_t;
  end;

  beat_reg_t : record
    valid : boolean;
    data  : row_t;
    bad   : boolean;
  end;

  stage_t : record
    valid : boolean;
    beat  : bit_t;
    fail  : boolean;
    data  : row_t;
  end;

  line_slot_t : record
    busy : boolean;
    done : boolean;
    mig  : boolean;
    tag  : item_t;
    fail : boolean;
    row  : array [bit_t] of row_t;
  end;

  half_reg_t : record
    valid : boolean;
    row   : bit_t;
    tag   : item_t;
    fail  : boolean;
    low   : row_t;
    high  : row_t;
  end;

  park_t : record
    valid : boolean;
    row   : bit_t;
  end;

var
  -- link
  lnkmid   : boolean;
  lnkitem  : item_t;
  migsent  : 0..NMIG;
  oldsent  : 0..NOLD;
  faults   : 0..FAULTS;
  faulted  : array [item_t] of boolean;

  -- port register and skid
  main     : beat_reg_t;
  skid     : beat_reg_t;
  beat_q   : bit_t;
  headfail : boolean;

  -- decoder stages
  stage    : array [0..1] of stage_t;

  -- line slots
  slot     : array [slot_t] of line_slot_t;
  older    : slot_t;
  linev    : boolean;
  lines    : slot_t;
  halfv    : boolean;
  halfs    : slot_t;
  linecnt  : 0..2;
  migcnt   : cnt_t;

  -- migration hold and spare
  hold     : half_reg_t;
  spare    : half_reg_t;

  -- bank arbitration
  migseen  : boolean;
  migfail  : boolean;
  urgent   : boolean;
  parkseen : boolean;
  parkgap  : boolean;
  parkturn : boolean;
  usemig   : boolean;
  usepark  : boolean;

  -- read-modify-write partner half
  rmwhere  : boolean;
  rmwrow   : bit_t;
  rmwgap   : 0..2;

  -- buffer write unit reads
  startq   : boolean;
  startls  : boolean;
  row1wait : 0..2;
  bwgap    : 0..3;
  readyq   : boolean;

  -- parked line from the mesh port
  park     : park_t;

  -- reference
  nextmig  : 0..NMIG;
  nextold  : 0..NOLD;
  roomwait : wait_t;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  lnkmid := false;
  undefine lnkitem;
  migsent := 0;
  oldsent := 0;
  faults := FAULTS;
  for i : item_t do
    faulted[i] := false;
  end;

  undefine main;
  main.valid := false;
  undefine skid;
  skid.valid := false;
  beat_q := 0;
  headfail := false;

  for k : 0..1 do
    undefine stage[k];
    stage[k].valid := false;
  end;

  for i : slot_t do
    undefine slot[i];
    slot[i].busy := false;
    slot[i].done := false;
  end;
  older := 0;
  linev := false;
  lines := 0;
  halfv := false;
  halfs := 0;
  linecnt := 0;
  migcnt := 0;

  undefine hold;
  hold.valid := false;
  undefine spare;
  spare.valid := false;

  migseen := false;
  migfail := false;
  urgent := false;
  parkseen := false;
  parkgap := false;
  parkturn := false;
  usemig := false;
  usepark := true;

  rmwhere := false;
  rmwrow := 0;
  rmwgap := 0;

  startq := false;
  startls := false;
  row1wait := 0;
  bwgap := 0;
  readyq := false;

  undefine park;
  park.valid := false;

  nextmig := 0;
  nextold := 0;
  roomwait := 0;
end;

-- ============================================================================
-- One mclk cycle
-- ============================================================================
-- Inputs: a beat on the link (0 none, 1 the next beat of the current burst
-- or a new migration burst, 2 a new old-format burst) and its wrong tag,
-- line_take of the response mux, a new parked line for this bank, a
-- buffer write start (0 none, 1 old-format write, 2 lockstep write-back)
-- and a partner half from the codec for this bank.
-- A partner half arrives only when the capture register is free in the same
-- cycle, which the pair buffer asserts (capture_free) but does not enforce.

ruleset offer : 0..2; bad : boolean; take : boolean; newpark : boolean;
        bw : 0..2; rmw : boolean do
rule "cycle"
  (offer = 0 | !skid.valid) &
  (offer != 1 | lnkmid | migsent < NMIG) &
  (offer != 2 | (!lnkmid & oldsent < NOLD)) &
  (!bad | (offer != 0 & faults > 0)) &
  (!take | linev) &
  (bw = 0 | (readyq & bwgap = 0)) &
  (!rmw | (rmwgap = 0 & (!rmwhere | (rmwrow = 1 & !startq & row1wait != 1))))
==>
var
  beat       : beat_reg_t;
  headmig    : boolean;
  mismatch   : boolean;
  beatbad    : boolean;
  lineroom   : boolean;
  migroom    : boolean;
  launch     : boolean;
  alloc      : boolean;
  allocslot  : slot_t;
  fillslot   : slot_t;
  linefree   : boolean;
  bwuread    : boolean;
  migdrop    : boolean;
  migfirst   : boolean;
  migpick    : boolean;
  migwrite   : boolean;
  parkwrite  : boolean;
  migtake    : boolean;
  migdone    : boolean;
  migqueued  : boolean;
  queuedfail : boolean;
  validnext  : boolean;
  failnext   : boolean;
  turnnext   : boolean;
  parknext   : boolean;
  picknext   : boolean;
  holddone   : boolean;
  holdshift  : boolean;
  holdfree   : boolean;
  holdload   : boolean;
  spareload  : boolean;
  migfree    : boolean;
  busynext   : array [slot_t] of boolean;
  donenext   : array [slot_t] of boolean;
  oldernext  : slot_t;
  lineready  : array [slot_t] of boolean;
  halfready  : array [slot_t] of boolean;
  mainfree   : boolean;
  mainload   : boolean;
  skidload   : boolean;
  h          : half_reg_t;
  s          : half_reg_t;
  ready      : boolean;
  rmwwrite   : boolean;
  rmwdone    : boolean;
  rmwnext    : boolean;
  rownext    : boolean;
begin
  ---------------------------------------------------------------------------
  -- Link beat
  ---------------------------------------------------------------------------

  undefine beat;
  beat.valid := offer != 0;
  if offer != 0 then
    beat.bad := bad;
    if lnkmid then
      beat.data.item := lnkitem;
      beat.data.beat := 1;
    elsif offer = 1 then
      beat.data.item := migsent;
      beat.data.beat := 0;
    else
      beat.data.item := NMIG + oldsent;
      beat.data.beat := 0;
    end;
  end;

  ---------------------------------------------------------------------------
  -- Tag check and dispatch
  ---------------------------------------------------------------------------

  headmig := main.valid & main.data.item < NMIG;
  mismatch := main.valid & main.bad;
  beatbad := mismatch | (beat_q = 1 & headfail);
  lineroom := beat_q = 1 | linecnt != 2 | (linev & take);
  migroom := beat_q = 1 | !headmig | migcnt < 2;
  launch := main.valid & lineroom & migroom;
  if launch then
    assert main.data.beat = beat_q "beats of a burst out of step";
  end;

  ---------------------------------------------------------------------------
  -- Bank arbitration
  ---------------------------------------------------------------------------

  bwuread := startq | row1wait = 1;
  assert migseen = hold.valid & (!migseen | hold.fail = migfail) "bank lost the hold";
  assert !(parkseen & !parkgap) | park.valid "bank lost the parked line";

  rmwwrite := rmwhere & !bwuread;
  rmwdone := rmwwrite & rmwrow = 1;
  rownext := !rmw & (rmwrow = 1 | rmwwrite);
  rmwnext := rmw | (rmwhere & !rmwdone);

  migdrop := migseen & migfail;
  migfirst := !(parkseen & !parkgap) | !parkturn | urgent;
  migpick := migseen & !migfail & migfirst;
  assert usemig = (!rmwhere & migpick) & usepark = (!rmwhere & !migpick) "bank source out of step";
  migwrite := usemig & !bwuread;
  parkwrite := usepark & parkseen & !parkgap & !bwuread;
  migtake := migdrop | migwrite;
  migdone := migtake & (migfail | hold.row = 1);

  migqueued := spare.valid | halfv;
  if spare.valid then
    queuedfail := spare.fail;
  elsif halfv then
    queuedfail := slot[halfs].fail;
  else
    queuedfail := false;
  end;
  validnext := (hold.valid & !migdone) | migqueued;
  if hold.valid & !migdone then
    failnext := hold.fail;
  else
    failnext := queuedfail;
  end;
  turnnext := migwrite | (parkturn & !parkwrite);
  parknext := park.valid & !(parkwrite & park.row = 1);
  picknext := validnext & !failnext & (!parknext | !turnnext | migqueued);

  ---------------------------------------------------------------------------
  -- Migration hold and spare
  ---------------------------------------------------------------------------

  holddone := hold.valid & migtake & (hold.fail | hold.row = 1);
  holdshift := hold.valid & migtake & !hold.fail & hold.row = 0;
  holdfree := !hold.valid | holddone;
  holdload := holdfree & (spare.valid | halfv);
  if spare.valid then
    spareload := halfv & holdfree;
  else
    spareload := halfv & !holdfree;
  end;
  migfree := halfv & (holdfree | !spare.valid);

  ---------------------------------------------------------------------------
  -- Line slots
  ---------------------------------------------------------------------------

  linefree := linev & take;
  alloc := launch & beat_q = 0;
  if !slot[0].busy then
    allocslot := 0;
  elsif !slot[1].busy then
    allocslot := 1;
  else
    allocslot := lines;
  end;
  if (slot[0].busy & !slot[0].done) & (slot[1].busy & !slot[1].done) then
    fillslot := older;
  elsif slot[1].busy & !slot[1].done then
    fillslot := 1;
  else
    fillslot := 0;
  end;

  for i : slot_t do
    busynext[i] := slot[i].busy;
    donenext[i] := slot[i].done;
  end;
  oldernext := older;
  if linefree then
    busynext[lines] := false;
    donenext[lines] := false;
  end;
  if migfree then
    busynext[halfs] := false;
    donenext[halfs] := false;
  end;
  if stage[1].valid & stage[1].beat = 1 then
    donenext[fillslot] := true;
  end;
  if alloc then
    assert !busynext[allocslot] "beat 0 launched into an occupied line slot";
    busynext[allocslot] := true;
    if busynext[1 - allocslot] then
      oldernext := 1 - allocslot;
    else
      oldernext := allocslot;
    end;
  end;
  for i : slot_t do
    lineready[i] := donenext[i] & !slot[i].mig;
    halfready[i] := donenext[i] & slot[i].mig;
  end;
  assert !(halfready[0] & halfready[1]) "two complete migration halves in the slots";

  ---------------------------------------------------------------------------
  -- Outputs and reference checks
  ---------------------------------------------------------------------------

  if linefree then
    alias sl : slot[lines] do
      assert sl.busy & sl.done & !sl.mig "response mux took a slot without a line";
      assert sl.tag = NMIG + nextold "old-format lines out of order";
      assert sl.row[0].item = sl.tag & sl.row[0].beat = 0 &
             sl.row[1].item = sl.tag & sl.row[1].beat = 1 "old-format line torn";
      assert sl.fail = faulted[sl.tag] "old-format line status wrong";
    endalias;
    nextold := nextold + 1;
  end;

  if migwrite then
    assert hold.valid & !hold.fail "bank wrote a failed or missing half";
    assert hold.tag = nextmig "migration halves out of order";
    assert hold.low.item = hold.tag & hold.low.beat = hold.row "wrong row written to the bank";
  end;
  if migdrop then
    assert hold.fail "bank dropped a good half";
  end;
  if migdone then
    assert hold.tag = nextmig "migration halves out of order";
    assert hold.fail = faulted[hold.tag] "migration half status wrong";
    nextmig := nextmig + 1;
  end;

  ---------------------------------------------------------------------------
  -- Register update
  ---------------------------------------------------------------------------

  -- hold and spare
  h := hold;
  s := spare;
  if holdload then
    assert holdfree "half loaded over the hold";
    h.valid := true;
    h.row := 0;
    if spare.valid then
      h.tag := spare.tag;
      h.fail := spare.fail;
      h.low := spare.low;
      h.high := spare.high;
    else
      h.tag := slot[halfs].tag;
      h.fail := slot[halfs].fail;
      h.low := slot[halfs].row[0];
      h.high := slot[halfs].row[1];
    end;
  elsif holdshift then
    h.row := 1;
    h.low := hold.high;
  elsif holddone then
    undefine h;
    h.valid := false;
  end;
  if spareload then
    assert !spare.valid | holdfree "half loaded over the spare";
    s.valid := true;
    s.row := 0;
    s.tag := slot[halfs].tag;
    s.fail := slot[halfs].fail;
    s.low := slot[halfs].row[0];
    s.high := slot[halfs].row[1];
  elsif spare.valid & holdfree then
    undefine s;
    s.valid := false;
  end;
  if s.valid then
    undefine s.row;
  end;
  hold := h;
  spare := s;

  -- line slots
  if linefree then
    undefine slot[lines];
    slot[lines].busy := false;
    slot[lines].done := false;
  end;
  if migfree then
    undefine slot[halfs];
    slot[halfs].busy := false;
    slot[halfs].done := false;
  end;
  if stage[1].valid then
    alias sl : slot[fillslot] do
      assert sl.busy & !sl.done "row landed in a slot that is not filling";
      assert sl.tag = stage[1].data.item "row landed in another burst's slot";
      assert isundefined(sl.row[stage[1].beat].item) "row landed over a row";
      sl.row[stage[1].beat] := stage[1].data;
      if stage[1].beat = 1 then
        sl.done := true;
        sl.fail := sl.fail | stage[1].fail;
      else
        sl.fail := stage[1].fail;
      end;
    endalias;
  end;
  if alloc then
    alias sl : slot[allocslot] do
      undefine sl;
      sl.busy := true;
      sl.done := false;
      sl.mig := headmig;
      sl.tag := main.data.item;
    endalias;
  end;
  for i : slot_t do
    assert slot[i].busy = busynext[i] & slot[i].done = donenext[i] "slot state out of step";
  end;
  -- the age order is read only while both slots are busy
  if busynext[0] & busynext[1] then
    older := oldernext;
  else
    older := 0;
  end;
  linev := lineready[0] | lineready[1];
  if lineready[0] & lineready[1] then
    lines := oldernext;
  elsif lineready[1] then
    lines := 1;
  else
    lines := 0;
  end;
  halfv := halfready[0] | halfready[1];
  if halfready[1] then
    halfs := 1;
  else
    halfs := 0;
  end;
  linecnt := linecnt + (alloc ? 1 : 0) - (linefree ? 1 : 0) - (migfree ? 1 : 0);
  migcnt := migcnt + ((alloc & headmig) ? 1 : 0) - (holddone ? 1 : 0);

  -- decoder stages
  stage[1] := stage[0];
  undefine stage[0];
  stage[0].valid := launch;
  if launch then
    stage[0].beat := beat_q;
    stage[0].fail := beatbad;
    stage[0].data := main.data;
  end;

  -- wait for room
  if main.valid & beat_q = 0 & headmig & !migroom then
    if roomwait <= ROOMW then
      roomwait := roomwait + 1;
    end;
  else
    roomwait := 0;
  end;

  -- tag check state
  if launch then
    if beat_q = 0 then
      headfail := mismatch;
    else
      headfail := false;
    end;
    beat_q := 1 - beat_q;
  end;

  -- port register and skid
  mainfree := !main.valid | launch;
  mainload := mainfree & (skid.valid | beat.valid);
  skidload := beat.valid & !(mainfree & !skid.valid);
  if mainload then
    if skid.valid then
      main := skid;
    else
      main := beat;
    end;
  elsif launch then
    undefine main;
    main.valid := false;
  end;
  if skidload then
    skid := beat;
  elsif skid.valid & mainfree then
    undefine skid;
    skid.valid := false;
  end;

  -- link
  if offer != 0 then
    if bad then
      faults := faults - 1;
      faulted[beat.data.item] := true;
    end;
    if lnkmid then
      lnkmid := false;
      undefine lnkitem;
    else
      lnkmid := true;
      lnkitem := beat.data.item;
      if offer = 1 then
        migsent := migsent + 1;
      else
        oldsent := oldsent + 1;
      end;
    end;
  end;

  -- bank arbitration
  migseen := validnext;
  migfail := validnext & failnext;
  urgent := migqueued;
  parkseen := park.valid;
  parkgap := parkwrite & park.row = 1;
  parkturn := turnnext;
  usemig := !rmwnext & picknext;
  usepark := !rmwnext & !picknext;
  rmwhere := rmwnext;
  rmwrow := rownext ? 1 : 0;
  if rmw then
    rmwgap := 2;
  elsif rmwgap > 0 then
    rmwgap := rmwgap - 1;
  end;

  -- buffer write unit
  ready := row1wait = 0 & !rmwhere & !(hold.valid & !hold.fail) & !park.valid;
  if startq then
    row1wait := startls ? 2 : 1;
  elsif row1wait > 0 then
    row1wait := row1wait - 1;
  end;
  startq := bw != 0;
  startls := bw = 2;
  if bw != 0 then
    bwgap := 3;
  elsif bwgap > 0 then
    bwgap := bwgap - 1;
  end;
  readyq := ready;

  -- parked line
  if parkwrite then
    if park.row = 0 then
      park.row := 1;
    else
      undefine park;
      park.valid := false;
    end;
  end;
  if newpark & !park.valid then
    park.valid := true;
    park.row := 0;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "migration halves counted in the slots, hold and spare"
  migcnt = (hold.valid ? 1 : 0) + (spare.valid ? 1 : 0) +
           ((slot[0].busy & slot[0].mig) ? 1 : 0) +
           ((slot[1].busy & slot[1].mig) ? 1 : 0);

invariant "at most two migration halves in the port"
  migcnt <= 2;

invariant "a complete half in the slots always has room to move on"
  halfv -> !(hold.valid & spare.valid);

invariant "old-format line offered as soon as it is complete"
  linev = exists i : slot_t do slot[i].done & !slot[i].mig end;

invariant "migration burst waits for room a bounded time"
  roomwait <= ROOMW;

liveness "every line reaches the bank or the response mux"
  nextmig = NMIG & nextold = NOLD;

-- ============================================================================
-- Collisions reached
-- ============================================================================

cover "hold and spare both full"
  hold.valid & spare.valid;

cover "migration burst held for room"
  roomwait > 0;

cover "old-format line and migration half complete together"
  linev & halfv;

cover "old-format line offered while the hold waits"
  linev & hold.valid & spare.valid;

cover "migration ahead of a parked line on its turn"
  usemig & parkseen & !parkgap & parkturn & urgent;

cover "failed half dropped"
  migseen & migfail;

cover "new parked line behind the masked cycle"
  parkgap & park.valid;

cover "buffer write read holds a migration row"
  usemig & (startq | row1wait = 1);

cover "partner half ahead of a waiting migration half"
  rmwhere & migseen & !migfail;
