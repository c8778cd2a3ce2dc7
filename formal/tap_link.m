-- Tap link handoff protocol

const
  TAPS: 2;
  TAG_COUNT: 8;

  -- A handoff ends within three report intervals, so at most two reports
  -- find it running.
  BUSY_REPORTS: 2;

  -- one report during a handoff after the other lane's report is held, then
  -- the reports during the held handoff, the first of which is held in turn
  SKIP_BOUND: 2 * BUSY_REPORTS - 1;

  -- at most BUSY_REPORTS + 1 reports before the lane's own handoff starts,
  -- then the reports during it
  WAIT_BOUND: 2 * BUSY_REPORTS + 1;

  -- Let LANE_ENABLE bits be pulsed between two reports of their lane
  -- (run_models.sh --fault pulsed_enable). The owed rule has no skip bound
  -- then, so the fairness checks assume whole-turn disables only.
  PULSED_ENABLE: false;

  -- Release 1.2's controller did not read CONTROL.ENABLE. Hold and start a
  -- held report whatever ENABLE is (run_models.sh --fault
  -- held_ignores_enable), and take a report on an idle controller whatever
  -- ENABLE is (take_ignores_enable).
  HELD_IGNORES_ENABLE: false;
  TAKE_IGNORES_ENABLE: false;

  -- planted faults (run_models.sh --fault)
  FAULT_STALE_MATCH: false;
  FAULT_NO_SETTLE: false;
  FAULT_TAG_KEPT: false;
  FAULT_NO_DRAIN: false;
  FAULT_NO_RELEASE: false;
  FAULT_NO_KEEP_CHECK: false;
  FAULT_NO_SKIP: false;
  FAULT_WRONG_SEED: false;
  FAULT_SEED_FIRST: false;
  FAULT_NO_WAIT: false;
  FAULT_DROP_VALID: false;
  FAULT_KEEP_BY_STATE: false;
  FAULT_STATUS_BEFORE: false;
  FAULT_NO_OWED: false;

type
  Lane: scalarset(2);
  Tap: 0..TAPS-1;
  TapScan: 0..TAPS;
  Peak: 0..1;
  PeakCount: 0..2;
  Tag: 0..TAG_COUNT-1;
  Lag: 0..1;
  Weight: enum { Small, Large };
  TapState: enum { Idle, Converging, Converged, Frozen };
  Opcode: enum { Freeze, Move, Seed, Release, Query };
  Phase: enum { Settle, Waiting, Querying, Planning, Moving, Unfreezing };
  Job: enum { Leave, Reseat, Unfreeze };
  Progress: enum { Untouched, Froze, Moved, Seeded, Released, Done };
  BusyCount: 0..BUSY_REPORTS;
  SkipCount: 0..SKIP_BOUND;
  WaitCount: 0..WAIT_BOUND;

  TapRegs: record
    state: TapState;
    weight: Weight;
    lag: Lag;
  end;

  Command: record
    valid: boolean;
    op: Opcode;
    lane: Lane;
    tap: Tap;
    tag: Tag;
    lag: Lag;
    weight: Weight;
    live: boolean;
  end;

  Status: record
    valid: boolean;
    op: Opcode;
    lane: Lane;
    tap: Tap;
    tag: Tag;
    reject: boolean;
    regs: TapRegs;
    live: boolean;
  end;

  Controller: record
    phase: Phase;
    tag: Tag;
    waiting: boolean;
    lane: Lane;
    reports: BusyCount;
    cur: Tap;
    op: Opcode;
    table: array [Tap] of record kept: boolean; frozen: boolean; lag: Lag; end;
    job: array [Tap] of Job;
    target: array [Tap] of record lag: Lag; seed: Weight; end;
  end;

  Ghost: record
    progress: Progress;
    owned: boolean;
    found_frozen: boolean;
    found_kept: boolean;
    seeded: boolean;
  end;

var
  -- lane DSP
  dsp: array [Lane] of array [Tap] of TapRegs;
  held: Command;

  -- link
  cmd: Command;
  sts: Status;

  -- tap_handoff
  ctl: Controller;
  owed: array [Lane] of boolean;
  turn: Lane;
  holding: boolean;
  held_lane: Lane;

  -- CONTROL.ENABLE, which a core reset leaves as it is. Between steps it is
  -- 0 only while release 1.2's rule keeps a held report through a clear.
  enable: boolean;

  -- estimates
  last: Lane;

  -- observers
  ghost: array [Tap] of Ghost;
  calm: boolean;
  skips: array [Lane] of SkipCount;
  waits: array [Lane] of WaitCount;

function is_kept(state: TapState; weight: Weight): boolean;
begin
  return state = Converging | weight = Large;
end;

function is_known(l: Lane; t: Tap): boolean;
begin
  return !isundefined(dsp[l][t].state);
end;

function has_frozen(l: Lane): boolean;
begin
  return exists t: Tap do
    is_known(l, t) & dsp[l][t].state = Frozen
  end;
end;

function owed_other(l: Lane): boolean;
begin
  return exists m: Lane do m != l & owed[m] end;
end;

-- At two lanes the search from the lane after the last one taken finds the
-- other lane first. The turn is undefined only while no lane is owed.
function in_turn(l: Lane): boolean;
begin
  if !owed[l] then
    return false;
  elsif isundefined(turn) then
    assert !owed_other(l) "turn: two lanes owed and no report taken";
    return true;
  end;
  return turn != l | !owed_other(l);
end;

-- A held report is in turn, and no other lane can be held with it
function holds(l: Lane): boolean;
begin
  if holding then
    return held_lane = l;
  end;
  return in_turn(l);
end;

-- Forget the turn while no lane is owed. The next report is taken anyway.
procedure settle_turn();
begin
  if !exists m: Lane do owed[m] end then
    undefine turn;
  end;
end;

-- Clearing a lane's bit in LANE_ENABLE clears its owed bit and suspends
-- both fairness checks for it.
procedure disable(l: Lane);
begin
  owed[l] := false;
  skips[l] := 0;
  waits[l] := 0;
end;

-- Forget a tap that is not frozen and not in the running handoff. The lane
-- DSP picks any unfrozen state for it when the next command reaches it. Such a
-- tap may change state at any time anyway, so only its lag is loosened.
procedure forget(l: Lane; t: Tap);
begin
  if is_known(l, t) then
    if dsp[l][t].state != Frozen then
      undefine dsp[l][t];
    end;
  end;
end;

-- Clear CONTROL.ENABLE. The held report is dropped, and its lane stays owed.
-- Both fairness counts start again, because a pause that software repeats
-- can hold a lane off for as long as it goes on.
procedure clear_enable();
begin
  enable := false;
  if !HELD_IGNORES_ENABLE then
    holding := false;
    undefine held_lane;
  end;
  for l: Lane do
    skips[l] := 0;
    waits[l] := 0;
  end;
end;

function find_job(want: Job): TapScan;
begin
  for t: Tap do
    if ctl.job[t] = want then
      return t;
    end;
  end;
  return TAPS;
end;

procedure clear_ghosts();
begin
  for t: Tap do
    ghost[t].progress := Untouched;
    ghost[t].owned := false;
    ghost[t].found_frozen := false;
    ghost[t].found_kept := false;
    ghost[t].seeded := false;
  end;
end;

procedure retire(t: Tap);
begin
  undefine ghost[t];
  ghost[t].progress := Done;
  forget(ctl.lane, t);
end;

procedure start_handoff(l: Lane);
begin
  assert enable "enable: handoff started while CONTROL.ENABLE is 0";
  owed[l] := false;
  turn := l;
  skips[l] := 0;
  ctl.lane := l;
  ctl.reports := 0;
  ctl.phase := Querying;
  ctl.cur := 0;
  ctl.op := Query;
  clear_ghosts();
end;

procedure finish_handoff();
var
  tag: Tag;
begin
  for t: Tap do
    if is_known(ctl.lane, t) then
      assert dsp[ctl.lane][t].state != Frozen "release: tap left frozen at the end of a handoff";
    end;
  end;

  waits[ctl.lane] := 0;
  settle_turn();

  -- Restart the tag while the link is empty. Only tag differences are
  -- compared, and this merges idle states that differ only in the tag.
  tag := ctl.tag;
  if !cmd.valid & !held.valid & (!sts.valid | sts.live) then
    tag := 0;
  end;
  undefine ctl;
  ctl.phase := Waiting;
  ctl.tag := tag;
  ctl.waiting := false;
  undefine ghost;

  -- start the held report's handoff before any new report
  if holding then
    start_handoff(held_lane);
    holding := false;
    undefine held_lane;
  end;
end;

-- Pick the next tap, frozen-tap releases after all assigned taps
procedure next_job();
var
  t: TapScan;
begin
  t := find_job(Reseat);
  if t < TAPS then
    ctl.phase := Moving;
    ctl.cur := t;
    ctl.op := Freeze;
    return;
  end;

  t := find_job(Unfreeze);
  if t < TAPS then
    ctl.phase := Unfreezing;
    ctl.cur := t;
    ctl.op := Release;
    return;
  end;

  finish_handoff();
end;

procedure tap_done();
begin
  ctl.job[ctl.cur] := Leave;
  undefine ctl.target[ctl.cur];
  retire(ctl.cur);
  next_job();
end;

procedure plan(count: PeakCount; first: Lag; seed0: Weight; seed1: Weight);
var
  covered: boolean;
  free: TapScan;
  lag: Lag;
  seed: Weight;
begin
  -- release frozen taps by default
  for t: Tap do
    if ctl.table[t].frozen & !FAULT_NO_RELEASE then
      ctl.job[t] := Unfreeze;
    else
      ctl.job[t] := Leave;
    end;
  end;

  -- assign uncovered peaks, largest first
  for p: Peak do
    if p < count then
      if p = 0 then
        lag := first;
        seed := seed0;
      else
        lag := 1 - first;
        seed := seed1;
      end;
      covered := exists t: Tap do
        ctl.table[t].kept & ctl.table[t].lag = lag
      end;
      if !covered then
        free := TAPS;
        for t: Tap do
          if free = TAPS & !ctl.table[t].kept & ctl.job[t] != Reseat then
            free := t;
          end;
        end;
        if free < TAPS then
          ctl.job[free] := Reseat;
          ctl.target[free].lag := lag;
          ctl.target[free].seed := seed;
        end;
      end;
    end;
  end;

  -- drop what no later check reads
  for t: Tap do
    if ctl.job[t] = Leave then
      retire(t);
    elsif ctl.job[t] = Unfreeze then
      undefine ghost[t].found_kept;
    end;
  end;
  undefine ctl.table;

  next_job();
end;

procedure check_command(t: Tap; op: Opcode);
begin
  alias g: ghost[t] do
    assert g.progress != Done "order: command to a tap whose handoff work is over";
    if op = Query then
      assert g.progress = Untouched "order: QUERY after a handoff command";
    elsif op = Freeze then
      assert !g.found_kept "ownership: FREEZE sent to a kept tap";
      assert g.progress = Untouched "order: FREEZE sent twice";
      g.progress := Froze;
    elsif op = Move then
      assert g.owned "ownership: MOVE sent to a tap not frozen in this handoff";
      assert g.progress = Froze "order: MOVE not right after FREEZE";
      g.progress := Moved;
    elsif op = Seed then
      assert g.owned "ownership: SEED sent to a tap not frozen in this handoff";
      assert g.progress = Moved "order: SEED not right after MOVE";
      g.progress := Seeded;
      g.seeded := true;
    elsif op = Release then
      assert g.owned | g.found_frozen "ownership: RELEASE sent to a tap not frozen in this handoff";
      assert g.progress != Released "order: RELEASE sent twice";
      g.progress := Released;
    end;
  end;
end;

-- Act on a status that matched the outstanding command
procedure take_status();
begin
  alias r: sts.regs do
    if ctl.phase = Querying then
      if sts.reject then
        error "QUERY rejected";
      end;
      ctl.table[ctl.cur].kept := is_kept(r.state, r.weight);
      if FAULT_KEEP_BY_STATE then
        ctl.table[ctl.cur].kept := r.state = Converging;
      end;
      ctl.table[ctl.cur].frozen := r.state = Frozen;
      if ctl.table[ctl.cur].kept then
        ctl.table[ctl.cur].lag := r.lag;
      end;
      if ctl.cur < TAPS - 1 then
        ctl.cur := ctl.cur + 1;
      else
        ctl.phase := Planning;
        undefine ctl.cur;
        undefine ctl.op;
      end;

    elsif ctl.phase = Moving & ctl.op = Freeze then
      if sts.reject then
        -- skip a tap that turned converging, its peak waits
        if FAULT_NO_SKIP then
          ctl.op := Move;
        else
          tap_done();
        end;
      else
        if r.state != Frozen then
          error "accepted FREEZE reports a tap that is not frozen";
        end;
        -- Hand back a tap whose weight reached the keep floor after its query.
        -- It is a kept tap now, so it gets RELEASE without MOVE or SEED and its
        -- peak waits for the next estimate.
        if r.weight = Large & !FAULT_NO_KEEP_CHECK then
          ctl.op := Release;
        elsif FAULT_SEED_FIRST then
          ctl.op := Seed;
        else
          ctl.op := Move;
        end;
      end;

    elsif ctl.phase = Moving & (ctl.op = Move | ctl.op = Seed) then
      if !sts.reject & r.state != Frozen then
        error "accepted MOVE or SEED reports a tap that is not frozen";
      end;
      -- release after a reject here, a lane DSP fault
      if sts.reject then
        ctl.op := Release;
      elsif ctl.op = Move & !FAULT_SEED_FIRST then
        ctl.op := Seed;
      elsif ctl.op = Seed & FAULT_SEED_FIRST then
        ctl.op := Move;
      else
        ctl.op := Release;
      end;

    else
      -- go on after a rejected RELEASE, a lane DSP fault
      if !sts.reject & r.state != Converging then
        error "accepted RELEASE reports a tap that is not converging";
      end;
      tap_done();
    end;
  end;
end;

-- Power up
startstate "power up"
begin
  undefine dsp;
  undefine held;
  held.valid := false;
  undefine cmd;
  cmd.valid := false;
  undefine sts;
  sts.valid := false;
  undefine ctl;
  ctl.phase := Waiting;
  ctl.tag := 0;
  ctl.waiting := false;
  undefine ghost;
  calm := false;
  for l: Lane do
    disable(l);
  end;
  undefine last;
  undefine turn;
  holding := false;
  undefine held_lane;
  enable := true;
end;

-- Reset the core
rule "core reset"
  !calm
==>
var
  tag: Tag;
begin
  tag := 0;
  if FAULT_TAG_KEPT then
    tag := ctl.tag;
  end;
  undefine ctl;
  ctl.phase := Settle;
  ctl.tag := tag;
  ctl.waiting := false;
  undefine ghost;

  -- drop tap_cmd_valid, losing an untaken command
  undefine cmd;
  cmd.valid := false;

  -- mark work in the lane DSP as stale
  if held.valid then
    held.live := false;
  end;
  if sts.valid then
    sts.live := false;
  end;

  for l: Lane do
    for t: Tap do
      forget(l, t);
    end;
  end;

  -- restart the estimates, clear the owed bits, the turn and the held report
  undefine last;
  for l: Lane do
    disable(l);
  end;
  undefine turn;
  holding := false;
  undefine held_lane;
end;

-- Stop resets from here on, so the liveness check cannot lean on a reset.
-- Stop the fairness counts and forget the owed bits, the turn and the last
-- lane too, and make reports only while the controller is idle and never in
-- a pause. No step of a handoff reads them, and every run from here on can
-- also be made without calm, where every other check is made, so the
-- liveness check works on far fewer states and loses nothing.
rule "last core reset"
  !calm
==>
begin
  calm := true;
  for l: Lane do
    skips[l] := 0;
    waits[l] := 0;
    owed[l] := false;
  end;
  undefine last;
  undefine turn;
end;

-- End the first estimate after reset
rule "first estimate ends"
  ctl.phase = Settle & (FAULT_NO_SETTLE | (!held.valid & !sts.valid))
==>
begin
  ctl.phase := Waiting;
end;

-- Make a peak report. Reports come at any time and in any controller state,
-- but a handoff ends before the report after BUSY_REPORTS. LANE_ENABLE is not
-- held as state. A lane that reports twice in a row stands for the other lane
-- being disabled for its turn. A pulse (PULSED_ENABLE only) clears owed bits
-- and counters, which nothing reads until the next report, so it is drawn
-- with that report, and for the other lane only where the controller reads
-- it (idle, or busy with nothing held).
--
-- CONTROL.ENABLE is read only when a report is judged and when a held
-- handoff starts, so a clear and a set are drawn with the report that reads
-- them. With paused, ENABLE is 0 at this report, and it is set again before
-- the next one, because no estimate starts during the pause. With
-- cleared_after, ENABLE is cleared after this report and set again before
-- the next one, which drops a held report.
ruleset l: Lane; drop_self: boolean; drop_other: boolean;
        paused: boolean; cleared_after: boolean; first: boolean do
  rule "peak report"
    ctl.phase != Settle & (!calm | (ctl.phase = Waiting & !paused))
    & ((drop_self | drop_other) -> PULSED_ENABLE)
    & (ctl.phase = Waiting | ctl.reports < BUSY_REPORTS)
    & (drop_self -> (owed[l] | waits[l] != 0))
    & (drop_other -> ((ctl.phase = Waiting | !holding)
                      & exists m: Lane do m != l & (owed[m] | waits[m] != 0) end))
    & (paused -> enable)
    & (cleared_after -> (!paused & ctl.phase != Waiting))
    & (first -> (isundefined(turn) & (paused | !enable)))
  ==>
  begin
    -- apply lane disables since the last report
    if drop_self then
      disable(l);
    end;
    for m: Lane do
      if m != l & (drop_other | (!isundefined(last) & l = last)) then
        disable(m);
      end;
    end;
    last := l;

    if paused then
      clear_enable();
    end;

    -- count the lane's reports while one of its taps is frozen
    if has_frozen(l) & enable & !calm then
      assert waits[l] < WAIT_BOUND "fairness: frozen tap not released within WAIT_BOUND reports of its lane";
      waits[l] := waits[l] + 1;
    end;

    if ctl.phase = Waiting & (enable | TAKE_IGNORES_ENABLE)
       & ((!owed[l] & !owed_other(l)) | in_turn(l) | FAULT_NO_OWED)
    then
      -- take the report and start its handoff
      start_handoff(l);
    else
      -- Pick the turn for a report that an idle controller skips while
      -- ENABLE is 0. The model forgets the turn while no lane is owed, so
      -- either lane may come first once both are.
      if isundefined(turn) then
        turn := l;
        if first then
          for m: Lane do
            if m != l then
              turn := m;
            end;
          end;
        end;
      end;

      -- skip it, HANDOFF_SKIPS counts it
      owed[l] := true;
      if enable & !calm then
        assert skips[l] < SKIP_BOUND "fairness: lane skipped more than SKIP_BOUND reports in a row";
        skips[l] := skips[l] + 1;
      end;
      if ctl.phase != Waiting then
        ctl.reports := ctl.reports + 1;

        -- Hold it when in turn, replacing a held report of its lane. The
        -- no_owed fault drops the hold with the rest of the owed rule,
        -- because at two lanes the hold alone keeps the skip bound.
        if holds(l) & (enable | HELD_IGNORES_ENABLE) & !FAULT_NO_OWED then
          holding := true;
          held_lane := l;
        end;
      end;
    end;

    if cleared_after & holding then
      clear_enable();
    end;

    -- Set ENABLE again. With nothing held no step reads it before the next
    -- report.
    if !enable & !holding then
      enable := true;
    end;
  end;
end;

-- Draw the peak list only once the queries are done. Nothing before planning
-- reads it, and an early draw would multiply the states.
ruleset count: PeakCount; first: Lag; seed0: Weight; seed1: Weight do
  rule "peak list"
    ctl.phase = Planning
    & (count >= 1 | (first = 0 & seed0 = Small))
    & (count = 2 | seed1 = Small)
  ==>
  begin
    plan(count, first, seed0, seed1);
  end;
end;

-- Send a command
rule "send command"
  (ctl.phase = Querying | ctl.phase = Moving | ctl.phase = Unfreezing)
  & (!ctl.waiting | (FAULT_NO_WAIT & ctl.phase = Querying))
  & !cmd.valid
==>
begin
  assert !(held.valid & held.live) & !(sts.valid & sts.live) "order: second command outstanding";
  check_command(ctl.cur, ctl.op);

  undefine cmd;
  cmd.valid := true;
  cmd.op := ctl.op;
  cmd.lane := ctl.lane;
  cmd.tap := ctl.cur;
  cmd.tag := ctl.tag;
  cmd.live := true;
  if ctl.op = Move then
    cmd.lag := ctl.target[ctl.cur].lag;
  elsif ctl.op = Seed then
    if FAULT_WRONG_SEED & ctl.target[ctl.cur].seed = Small then
      cmd.weight := Large;
    elsif FAULT_WRONG_SEED then
      cmd.weight := Small;
    else
      cmd.weight := ctl.target[ctl.cur].seed;
    end;
  end;

  ctl.tag := (ctl.tag + 1) % TAG_COUNT;
  ctl.waiting := true;
end;

-- Drop tap_cmd_valid before tap_cmd_ready (planted fault only)
rule "command withdrawn"
  FAULT_DROP_VALID & cmd.valid & cmd.live
==>
begin
  undefine cmd;
  cmd.valid := false;
end;

-- Take the command into the lane DSP
rule "lane DSP takes command"
  cmd.valid & !held.valid
==>
begin
  held := cmd;
  undefine cmd;
  cmd.valid := false;
end;

-- Carry out the command and answer
ruleset state: TapState; weight: Weight; lag: Lag do
  rule "lane DSP answers"
    held.valid & !sts.valid
    & (is_known(held.lane, held.tap)
       -> (state = Idle & weight = Small & lag = 0))
    & (!is_known(held.lane, held.tap)
       -> (state != Frozen & (state = Converged | weight = Small)))
  ==>
  var
    ok: boolean;
    before: TapRegs;
  begin
    alias c: held; r: dsp[held.lane][held.tap] do
      -- pick a forgotten tap
      if !is_known(c.lane, c.tap) then
        r.state := state;
        r.lag := lag;
        if state != Converging then
          r.weight := weight;
        end;
      end;
      before := r;

      -- carry out
      ok := true;
      if c.op = Freeze then
        ok := r.state != Converging;
        if ok then
          r.state := Frozen;
        end;
      elsif c.op = Move then
        ok := r.state = Frozen;
        if ok & c.live then
          assert r.weight = Small "keep: MOVE carried out on a tap above the keep floor";
        end;
        if ok then
          r.lag := c.lag;
        end;
      elsif c.op = Seed then
        ok := r.state = Frozen;
        if ok then
          r.weight := c.weight;
        end;
      elsif c.op = Release then
        ok := r.state = Frozen;
        if ok & c.live & ghost[c.tap].seeded then
          assert r.lag = ctl.target[c.tap].lag & r.weight = ctl.target[c.tap].seed
            "data: moved tap released without its assigned lag and seed";
        end;
        if ok then
          r.state := Converging;
          undefine r.weight;
        end;
      end;

      -- observe this handoff
      if c.live & c.op = Query then
        ghost[c.tap].found_frozen := r.state = Frozen;
        ghost[c.tap].found_kept := is_kept(r.state, r.weight);
      elsif c.live & c.op = Freeze & ok then
        ghost[c.tap].owned := true;
      end;

      -- answer
      undefine sts;
      sts.valid := true;
      sts.op := c.op;
      sts.lane := c.lane;
      sts.tap := c.tap;
      sts.tag := c.tag;
      sts.reject := !ok;
      sts.regs := r;
      if FAULT_STATUS_BEFORE then
        sts.regs := before;
      end;
      sts.live := c.live;

      -- forget what a stale command touched
      if !c.live then
        forget(c.lane, c.tap);
      end;
    end;
    undefine held;
    held.valid := false;
  end;
end;

-- Take a status into the block
rule "block takes status"
  sts.valid & !(FAULT_NO_DRAIN & ctl.phase = Settle)
==>
begin
  if ctl.waiting
     & sts.op = ctl.op
     & sts.lane = ctl.lane
     & sts.tap = ctl.cur
     & (FAULT_STALE_MATCH | sts.tag = (ctl.tag + TAG_COUNT - 1) % TAG_COUNT)
  then
    assert sts.live "stale status: status from before the core reset matched";
    ctl.waiting := false;
    take_status();
  end;
  undefine sts;
  sts.valid := false;
end;

-- Adapt taps in the lane DSP
ruleset l: Lane; t: Tap do
  rule "tap starts converging"
    is_known(l, t) & (dsp[l][t].state = Idle | dsp[l][t].state = Converged)
  ==>
  begin
    dsp[l][t].state := Converging;
    undefine dsp[l][t].weight;
  end;

  ruleset weight: Weight do
    rule "tap converges"
      is_known(l, t) & dsp[l][t].state = Converging
    ==>
    begin
      dsp[l][t].state := Converged;
      dsp[l][t].weight := weight;
    end;
  end;
end;

invariant "order: report held only while a handoff runs"
  holding -> (ctl.phase != Waiting & ctl.phase != Settle)

invariant "order: controller waits only for a live command"
  ctl.waiting -> ((cmd.valid & cmd.live) | (held.valid & held.live) | (sts.valid & sts.live))

-- Every state before the last reset can set calm and go on from there, so
-- asking this only of calm states is the same property and halves the proof.
liveness "deadlock: every handoff ends"
  !calm | ctl.phase = Waiting
