-- Capture buffer and parameter bank ownership

-- PART 1 runs the two capture buffers, PART 2 the two parameter banks of
-- one branch. The two parts share no state, so they are checked apart.
const
  PART: 1;

  -- bank rules that the RTL must keep, each switchable to show its failure
  DEFER_SWAP: true;
  SAVE_SET: true;
  BANK_STATE_KEPT: true;
  GRANT_AFTER_ALL_UP: true;

  -- buffer rule: after its own reset the capture starts a fill only once
  -- both partners have seen that reset
  FILL_AFTER_ALL_UP: true;

  -- sides; CAP is the clk_bb capture, OBS the clk_obs writer
  CAP: 0;
  LMS: 1;
  HOST: 2;
  BB: 3;
  OBS: 4;

type
  side_t: 0..4;
  writer_t: 1..2;
  buffer_t: 0..1;
  bank_t: 0..1;

  buffer_state_t: enum { FREE, FILLING, FULL, FITTING };
  bank_state_t: enum { ACTIVE, WRITABLE, READY };
  claim_t: enum { NOBODY, BY_LMS, BY_HOST };
  writer_state_t: enum { W_IDLE, W_OPENING, W_WRITING, W_READYING };
  capture_state_t: enum { C_IDLE, C_FILLING, C_FILLED };
  kind_t: enum { OFFER, WINDOW, OPEN, DONE };

  -- one toggle pair, one request at a time
  channel_t: record
    state: enum { IDLE, SENT, TAKEN };
    kind: kind_t;
    index: 0..1;
    granted: boolean;
    -- sent before the requester's own reset
    orphan: boolean;
  end;

var
  rst: array [side_t] of boolean;
  -- reset of a side that its partner has not yet seen
  unseen: array [side_t] of boolean;
  -- bb reset not yet seen by each writer
  bb_unseen: array [writer_t] of boolean;
  calm: boolean;

  -- part 1
  buffer: array [buffer_t] of buffer_state_t;
  window_open: array [buffer_t] of boolean;
  referencing: boolean;
  fill_buffer: buffer_t;
  writing: boolean;
  write_buffer: buffer_t;
  fitting: boolean;
  fit_buffer: buffer_t;
  to_obs: channel_t;
  to_lms: channel_t;
  -- capture reset not yet seen by the observation side and by the engine
  cap_unseen_obs: boolean;
  cap_unseen_lms: boolean;

  -- part 2
  bank: array [bank_t] of bank_state_t;
  complete: array [bank_t] of boolean;
  version: array [bank_t] of 0..1;
  claim: claim_t;
  writer: array [writer_t] of writer_state_t;
  writer_bank: array [writer_t] of bank_t;
  to_bank: array [writer_t] of channel_t;
  capture: capture_state_t;
  capture_bank: bank_t;
  capture_version: 0..1;
  capture_mixed: boolean;

function claim_of(w: writer_t): claim_t;
begin
  return (w = LMS ? BY_LMS : BY_HOST);
end;

-- a side may take or send a request once its partner has seen its last reset
function up(s: side_t): boolean;
begin
  return !rst[s] & !unseen[s];
end;

-- a side sends while it believes its partner is up
function may_send(s: side_t; p: side_t): boolean;
begin
  return up(s) & (up(p) | unseen[p]);
end;

function bank_up(w: writer_t): boolean;
begin
  return !rst[BB] & !bb_unseen[w];
end;

function may_send_bank(w: writer_t): boolean;
begin
  return up(w) & (bank_up(w) | bb_unseen[w]);
end;

procedure idle(var c: channel_t);
begin
  c.state := IDLE;
  undefine c.kind;
  undefine c.index;
  undefine c.granted;
  c.orphan := false;
end;

procedure send(var c: channel_t; k: kind_t; i: 0..1);
begin
  c.state := SENT;
  c.kind := k;
  c.index := i;
  c.orphan := false;
end;

startstate
begin
  for s: side_t do
    rst[s] := false;
    unseen[s] := false;
  end;
  for w: writer_t do
    bb_unseen[w] := false;
  end;
  calm := false;

  for b: buffer_t do
    buffer[b] := FREE;
    window_open[b] := false;
  end;
  referencing := false;
  undefine fill_buffer;
  writing := false;
  undefine write_buffer;
  fitting := false;
  undefine fit_buffer;
  idle(to_obs);
  idle(to_lms);
  cap_unseen_obs := false;
  cap_unseen_lms := false;

  bank[0] := ACTIVE;
  bank[1] := WRITABLE;
  for k: bank_t do
    complete[k] := true;
    version[k] := 0;
  end;
  claim := NOBODY;
  for w: writer_t do
    writer[w] := W_IDLE;
    undefine writer_bank[w];
    idle(to_bank[w]);
  end;
  capture := C_IDLE;
  undefine capture_bank;
  undefine capture_version;
  capture_mixed := false;
end;

rule "quiesce"
  !calm
==>
begin
  calm := true;
end;

------------------------------------------------------------------------
-- part 1: capture buffers
--
-- The clk_bb capture writes the reference half and owns the buffer states.
-- It opens the observation window with a request to the clk_obs writer,
-- which acknowledges once its last word is written. A full buffer is
-- offered to the engine, whose acknowledge is the release.

function cap_up(): boolean;
begin
  return !rst[CAP] & (!FILL_AFTER_ALL_UP | (!cap_unseen_obs & !cap_unseen_lms));
end;

-- the ports after a reset of the capture, which the liveness check needs
function cap_settled(): boolean;
begin
  return !rst[CAP] & !cap_unseen_obs & !cap_unseen_lms;
end;

function side_up(s: side_t): boolean;
begin
  return !rst[s] & !unseen[s];
end;

-- the capture sends while it has not seen a reset of the partner
function cap_may_send(p: side_t): boolean;
begin
  return cap_up() & (side_up(p) | unseen[p]);
end;

function usable(b: buffer_t): boolean;
begin
  return buffer[b] = FREE & !window_open[b];
end;

ruleset b: buffer_t do

  rule "trigger"
    PART = 1 & cap_may_send(OBS) & usable(b) & to_obs.state = IDLE
    & !exists i: buffer_t do buffer[i] = FILLING end
  ==>
  begin
    assert !(writing & write_buffer = b) "fill of a buffer the observation side still writes";
    assert !(fitting & fit_buffer = b) "fill of a buffer the engine reads";
    buffer[b] := FILLING;
    window_open[b] := true;
    referencing := true;
    fill_buffer := b;
    send(to_obs, WINDOW, b);
  end;

  -- timeout, trip or stop: the reference half stops, the window stays open
  rule "cancel"
    PART = 1 & !rst[CAP] & buffer[b] = FILLING
  ==>
  begin
    buffer[b] := FREE;
    referencing := false;
    undefine fill_buffer;
  end;

  rule "offer"
    PART = 1 & cap_may_send(LMS) & buffer[b] = FULL & to_lms.state = IDLE
  ==>
  begin
    buffer[b] := FITTING;
    send(to_lms, OFFER, b);
  end;

end;

rule "reference half written"
  PART = 1 & !rst[CAP] & referencing
==>
begin
  referencing := false;
  if !window_open[fill_buffer] then
    buffer[fill_buffer] := FULL;
  end;
end;

rule "observation side takes window"
  PART = 1 & side_up(OBS) & to_obs.state = SENT & !writing
==>
begin
  assert buffer[to_obs.index] = FILLING | buffer[to_obs.index] = FREE | cap_unseen_obs
    "window on a buffer that is not being filled";
  writing := true;
  write_buffer := to_obs.index;
end;

rule "observation side writes last word"
  PART = 1 & !rst[OBS] & writing & to_obs.state = SENT
==>
begin
  assert !(fitting & fit_buffer = write_buffer) "observation write to a buffer the engine reads";
  writing := false;
  undefine write_buffer;
  to_obs.state := TAKEN;
end;

rule "capture sees window done"
  PART = 1 & !rst[CAP] & to_obs.state = TAKEN & !to_obs.orphan
==>
begin
  window_open[to_obs.index] := false;
  if buffer[to_obs.index] = FILLING & !referencing then
    buffer[to_obs.index] := FULL;
  end;
  idle(to_obs);
end;

rule "engine takes offer"
  PART = 1 & side_up(LMS) & to_lms.state = SENT & !fitting
==>
begin
  assert buffer[to_lms.index] = FITTING | cap_unseen_lms "offer of a buffer that is not full";
  fitting := true;
  fit_buffer := to_lms.index;
end;

rule "engine releases"
  PART = 1 & !rst[LMS] & fitting & to_lms.state = SENT
==>
begin
  fitting := false;
  undefine fit_buffer;
  to_lms.state := TAKEN;
end;

rule "capture sees release"
  PART = 1 & !rst[CAP] & to_lms.state = TAKEN & !to_lms.orphan
==>
begin
  assert buffer[to_lms.index] = FITTING "release of a buffer that is not fitting";
  buffer[to_lms.index] := FREE;
  idle(to_lms);
end;

------------------------------------------------------------------------
-- part 2: parameter banks of one branch

ruleset w: writer_t do

  rule "open"
    PART = 2 & may_send_bank(w) & writer[w] = W_IDLE & to_bank[w].state = IDLE
  ==>
  begin
    send(to_bank[w], OPEN, 0);
    writer[w] := W_OPENING;
  end;

  -- grant the writable bank to one writer
  rule "bank takes open"
    PART = 2 & bank_up(w) & to_bank[w].state = SENT & to_bank[w].kind = OPEN
  ==>
  var free: boolean;
  begin
    free := claim = NOBODY
            & (!GRANT_AFTER_ALL_UP | forall x: writer_t do !bb_unseen[x] end);
    to_bank[w].granted := false;
    for k: bank_t do
      if free & bank[k] = WRITABLE then
        claim := claim_of(w);
        to_bank[w].index := k;
        to_bank[w].granted := true;
      end;
    end;
    to_bank[w].state := TAKEN;
  end;

  rule "writer sees open taken"
    PART = 2 & !rst[w] & to_bank[w].state = TAKEN & !to_bank[w].orphan
    & to_bank[w].kind = OPEN
  ==>
  begin
    assert writer[w] = W_OPENING "grant without an open";
    if to_bank[w].granted then
      writer[w] := W_WRITING;
      writer_bank[w] := to_bank[w].index;
    else
      writer[w] := W_IDLE;
    end;
    idle(to_bank[w]);
  end;

  rule "write word"
    PART = 2 & !rst[w] & writer[w] = W_WRITING
  ==>
  var k: bank_t;
  begin
    k := writer_bank[w];
    assert bank[k] = WRITABLE "write to a bank that is not writable";
    assert !exists x: writer_t do
             x != w & writer[x] = W_WRITING & writer_bank[x] = k
           end "two writers on one bank";
    complete[k] := false;
  end;

  rule "write last word"
    PART = 2 & may_send_bank(w) & writer[w] = W_WRITING & !complete[writer_bank[w]]
    & to_bank[w].state = IDLE
  ==>
  var k: bank_t;
  begin
    k := writer_bank[w];
    assert bank[k] = WRITABLE "write to a bank that is not writable";
    complete[k] := true;
    version[k] := 1 - version[k];
    send(to_bank[w], DONE, k);
    writer[w] := W_READYING;
    undefine writer_bank[w];
  end;

  rule "bank takes done"
    PART = 2 & bank_up(w) & to_bank[w].state = SENT & to_bank[w].kind = DONE
  ==>
  var k: bank_t;
  begin
    k := to_bank[w].index;
    assert claim = claim_of(w) & bank[k] = WRITABLE "done from a writer without the bank";
    bank[k] := READY;
    claim := NOBODY;
    to_bank[w].state := TAKEN;
  end;

  rule "writer sees done taken"
    PART = 2 & !rst[w] & to_bank[w].state = TAKEN & !to_bank[w].orphan
    & to_bank[w].kind = DONE
  ==>
  begin
    writer[w] := W_IDLE;
    idle(to_bank[w]);
  end;

end;

-- swap at a symbol start unless a capture is filling
rule "symbol start"
  PART = 2 & !rst[BB]
==>
begin
  for k: bank_t do
    if bank[k] = READY & !(capture = C_FILLING & DEFER_SWAP) then
      assert complete[k] "partly written bank made active";
      bank[1 - k] := WRITABLE;
      bank[k] := ACTIVE;
      if capture = C_FILLING then
        capture_mixed := true;
      end;
    end;
  end;
end;

rule "capture trigger"
  PART = 2 & !rst[BB] & capture = C_IDLE
==>
begin
  capture := C_FILLING;
  for k: bank_t do
    if bank[k] = ACTIVE then
      capture_bank := k;
      capture_version := version[k];
    end;
  end;
  capture_mixed := false;
end;

rule "capture filled"
  PART = 2 & !rst[BB] & capture = C_FILLING
==>
begin
  capture := C_FILLED;
end;

-- replay from the snapshot, which holds a copy of the set when SAVE_SET
rule "replay"
  PART = 2 & capture = C_FILLED & !rst[LMS]
==>
begin
  assert !capture_mixed "capture spans a parameter swap";
  assert SAVE_SET | version[capture_bank] = capture_version
    "replay with a parameter set other than the captured one";
  capture := C_IDLE;
  undefine capture_bank;
  undefine capture_version;
end;

------------------------------------------------------------------------
-- resets

ruleset s: side_t do

  rule "reset"
    !calm & !rst[s] & (PART = 1 ? (s = CAP | s = LMS | s = OBS) : (s >= LMS & s <= BB))
  ==>
  begin
    rst[s] := true;
    if s = BB then
      for w: writer_t do
        bb_unseen[w] := true;
      end;
    elsif s = CAP then
      cap_unseen_obs := true;
      cap_unseen_lms := true;
    else
      unseen[s] := true;
    end;

    -- capture side: buffer states restart, an own request in flight is
    -- left to the partner, an acknowledge in flight is dropped
    if s = CAP then
      for b: buffer_t do
        buffer[b] := FREE;
        window_open[b] := false;
      end;
      referencing := false;
      undefine fill_buffer;
      if to_obs.state = TAKEN then
        idle(to_obs);
      elsif to_obs.state = SENT then
        to_obs.orphan := true;
      end;
      if to_lms.state = TAKEN then
        idle(to_lms);
      elsif to_lms.state = SENT then
        to_lms.orphan := true;
      end;
    end;

    -- observation side: the window in progress stops
    if s = OBS then
      writing := false;
      undefine write_buffer;
    end;

    -- lms side: a fit is abandoned
    if s = LMS & PART = 1 then
      fitting := false;
      undefine fit_buffer;
    end;

    -- writers: a write in progress is abandoned
    if PART = 2 & (s = LMS | s = HOST) then
      writer[s] := W_IDLE;
      undefine writer_bank[s];
      if to_bank[s].state = TAKEN then
        idle(to_bank[s]);
      elsif to_bank[s].state = SENT then
        to_bank[s].orphan := true;
      end;
    end;

    -- bank side: claims and the capture restart
    if s = BB then
      claim := NOBODY;
      capture := C_IDLE;
      undefine capture_bank;
      undefine capture_version;
      if !BANK_STATE_KEPT then
        bank[0] := ACTIVE;
        bank[1] := WRITABLE;
      end;
    end;
  end;

  rule "release"
    rst[s]
  ==>
  begin
    rst[s] := false;
  end;

end;

-- the partner sees a reset through the in-reset level
rule "observation side sees capture reset"
  PART = 1 & cap_unseen_obs
==>
begin
  if to_obs.orphan then
    idle(to_obs);
  end;
  writing := false;
  undefine write_buffer;
  cap_unseen_obs := false;
end;

rule "engine sees capture reset"
  PART = 1 & cap_unseen_lms
==>
begin
  if to_lms.orphan then
    idle(to_lms);
  end;
  fitting := false;
  undefine fit_buffer;
  cap_unseen_lms := false;
end;

-- a window not yet acknowledged ends in error and its capture is dropped
rule "capture sees observation reset"
  PART = 1 & unseen[OBS] & (to_obs.state != TAKEN | to_obs.orphan)
==>
begin
  if to_obs.state = SENT & !to_obs.orphan then
    window_open[to_obs.index] := false;
    if buffer[to_obs.index] = FILLING then
      buffer[to_obs.index] := FREE;
      referencing := false;
      undefine fill_buffer;
    end;
    idle(to_obs);
  end;
  unseen[OBS] := false;
end;

-- an offer not yet released ends in error and its buffer is dropped
rule "capture sees engine reset"
  PART = 1 & unseen[LMS] & (to_lms.state != TAKEN | to_lms.orphan)
==>
begin
  if to_lms.state = SENT & !to_lms.orphan then
    buffer[to_lms.index] := FREE;
    idle(to_lms);
  end;
  unseen[LMS] := false;
end;

ruleset w: writer_t do

  rule "bank sees writer reset"
    PART = 2 & unseen[w]
  ==>
  begin
    if to_bank[w].orphan then
      idle(to_bank[w]);
    end;
    if claim = claim_of(w) then
      claim := NOBODY;
    end;
    unseen[w] := false;
  end;

  -- the writer sees a bb reset: requests not taken end in error
  rule "writer sees bank reset"
    PART = 2 & bb_unseen[w]
  ==>
  begin
    if to_bank[w].state != IDLE then
      idle(to_bank[w]);
    end;
    writer[w] := W_IDLE;
    undefine writer_bank[w];
    bb_unseen[w] := false;
  end;

end;

------------------------------------------------------------------------
-- checks

invariant "one owner per buffer"
  PART != 1 | forall b: buffer_t do
    !(fitting & fit_buffer = b & ((writing & write_buffer = b) | (referencing & fill_buffer = b)))
  end;

invariant "lms reads only a handed buffer"
  PART != 1 | !fitting | cap_unseen_lms | buffer[fit_buffer] = FITTING;

invariant "one active bank"
  PART != 2 | (bank[0] = ACTIVE) != (bank[1] = ACTIVE);

invariant "active bank complete"
  PART != 2 | forall k: bank_t do bank[k] != ACTIVE | complete[k] end;

liveness "buffers return to free"
  PART != 1 | (cap_settled() & side_up(LMS) & side_up(OBS) & !fitting & !writing
               & to_lms.state = IDLE & to_obs.state = IDLE
               & forall b: buffer_t do buffer[b] = FREE & !window_open[b] end);

liveness "a new set can be made active"
  PART != 2 | (bank_up(LMS) & bank_up(HOST) & up(LMS) & up(HOST) & claim = NOBODY
               & capture = C_IDLE
               & forall w: writer_t do
                   writer[w] = W_IDLE & to_bank[w].state = IDLE
                 end
               & forall k: bank_t do bank[k] != READY end);
