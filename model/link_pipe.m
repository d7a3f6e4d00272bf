-- CONSTANTS

const
  SEQ_MOD: 4;               -- 2^SEQ_BITS
  REPLAY_PKTS: 2;
  RX_PKTS: 2;               -- near receive buffer
  FAR_RX_PKTS: 1;
  LINE_CAP: 2;
  TRAFFIC_IN: true;         -- far core writes packets for the near node
  TRAFFIC_OUT: true;        -- near core writes packets for the far node

-- TYPES

type
  Seq: 0..SEQ_MOD - 1;
  ReplayCount: 0..REPLAY_PKTS;
  ReplaySlot: 0..REPLAY_PKTS - 1;
  RxCount: 0..RX_PKTS;
  RxSlot: 0..RX_PKTS - 1;
  FarRxCount: 0..FAR_RX_PKTS;
  FarRxSlot: 0..FAR_RX_PKTS - 1;
  LineCount: 0..LINE_CAP;
  LineSlot: 0..LINE_CAP - 1;
  Color: 0..2;              -- 0* 1 0* 2 0* in each direction

  Side: enum { NEAR, FAR };
  FrameKind: enum { DATA, ACK, NAK, BAD };
  Action: enum { ACCEPT, REQUEST_NAK, REPEAT_ACK, FREE, FREE_REPLAY };

  Frame: record
    kind: FrameKind;
    seq: Seq;
    color: Color;
  end;

  Line: record
    count: LineCount;
    frame: array [LineSlot] of Frame;
  end;

  -- Frame handler commit stage
  Commit: record
    valid: boolean;
    action: Action;
    color: Color;           -- ACCEPT
    freeCount: ReplayCount; -- FREE, FREE_REPLAY
  end;

  NearNode: record
    -- transmit side
    ackPtr: Seq;            -- oldest unacknowledged sequence number
    writePtr: Seq;          -- next sequence number for the core
    sendPtr: Seq;           -- next sequence number for the replay engine
    owned: array [ReplaySlot] of boolean;
    replayColor: array [ReplaySlot] of Color;
    sendValid: boolean;     -- replay engine output register
    sendSeq: Seq;
    sendColor: Color;

    -- receive side
    expected: Seq;
    nakPending: boolean;
    ackRequest: boolean;
    nakRequest: boolean;
    rxWrite: RxSlot;
    rxRead: RxSlot;
    rxCount: RxCount;
    rxColor: array [RxSlot] of Color;

    commit: Commit;

    -- model only
    sentColor: Color;
    deliveredColor: Color;
  end;

  ReplayEntry: record
    owned: boolean;
    color: Color;
  end;

  FarNode: record
    base: Seq;
    count: ReplayCount;
    next: ReplayCount;
    replay: array [ReplaySlot] of ReplayEntry;

    expected: Seq;
    nakPending: boolean;
    ackRequest: boolean;
    nakRequest: boolean;
    rxCount: FarRxCount;
    rxColor: array [FarRxSlot] of Color;

    sentColor: Color;
    deliveredColor: Color;
  end;

-- STATE

var
  near: NearNode;
  far: FarNode;
  line: array [Side] of Line;           -- line[s] carries the frames that s sends
  storedColor: array [Side] of Color;   -- highest color of s's packets stored by the other node

-- LINE

procedure Send(s: Side; frame: Frame);
begin
  line[s].frame[line[s].count] := frame;
  line[s].count := line[s].count + 1;
end;

function Pop(s: Side): Frame;
var
  frame: Frame;
begin
  frame := line[s].frame[0];
  for i: LineSlot do
    if i + 1 < line[s].count then
      line[s].frame[i] := line[s].frame[i + 1];
    end;
  end;
  line[s].count := line[s].count - 1;
  undefine line[s].frame[line[s].count];
  return frame;
end;

function Room(s: Side): boolean;
begin
  return line[s].count < LINE_CAP;
end;

function Distance(low: Seq; high: Seq): Seq;
begin
  return (high - low + SEQ_MOD) % SEQ_MOD;
end;

-- FAR NODE

procedure FarFree(ackSeq: Seq);
var
  distance: Seq;
  slot: ReplaySlot;
begin
  distance := Distance(far.base, ackSeq);
  if distance = SEQ_MOD - 1 then
    return;
  end;
  assert distance < far.count "far: ack beyond the newest replay entry";

  for i := 0 to distance do
    slot := (far.base + i) % REPLAY_PKTS;
    assert far.replay[slot].owned "far: replay entry freed twice";
    assert far.replay[slot].color <= storedColor[FAR]
      "far: replay entry freed before the near node stored it";
    far.replay[slot].owned := false;
    undefine far.replay[slot].color;
  end;

  far.base := (ackSeq + 1) % SEQ_MOD;
  far.count := far.count - (distance + 1);
  if far.next > distance + 1 then
    far.next := far.next - (distance + 1);
  else
    far.next := 0;
  end;
end;

procedure FarRequestNak();
begin
  if !far.nakPending then
    far.nakPending := true;
    far.nakRequest := true;
  end;
end;

procedure FarReceive(frame: Frame);
var
  distance: Seq;
begin
  switch frame.kind
  case DATA:
    distance := Distance(far.expected, frame.seq);
    if distance = 0 & far.rxCount < FAR_RX_PKTS then
      far.rxColor[far.rxCount] := frame.color;
      far.rxCount := far.rxCount + 1;
      if frame.color > storedColor[NEAR] then
        storedColor[NEAR] := frame.color;
      end;
      far.expected := (far.expected + 1) % SEQ_MOD;
      far.nakPending := false;
      far.nakRequest := false;
      far.ackRequest := true;
    elsif distance < REPLAY_PKTS then
      FarRequestNak();
    else
      far.ackRequest := true;
    end;
  case BAD:
    FarRequestNak();
  case ACK:
    FarFree(frame.seq);
  case NAK:
    FarFree(frame.seq);
    far.next := 0;
  end;
end;

ruleset color: Color do
  rule "far core writes a packet"
    TRAFFIC_IN & far.count < REPLAY_PKTS & (color = 0 | color = far.sentColor + 1)
  ==>
  var
    slot: ReplaySlot;
  begin
    slot := (far.base + far.count) % REPLAY_PKTS;
    assert !far.replay[slot].owned "far: replay entry overwritten while owned";
    far.replay[slot].owned := true;
    far.replay[slot].color := color;
    far.count := far.count + 1;
    if color > 0 then
      far.sentColor := color;
    end;
  end;
end;

rule "far core reads a packet"
  far.rxCount > 0
==>
var
  color: Color;
begin
  color := far.rxColor[0];
  for i: FarRxSlot do
    if i + 1 < far.rxCount then
      far.rxColor[i] := far.rxColor[i + 1];
    end;
  end;
  far.rxCount := far.rxCount - 1;
  undefine far.rxColor[far.rxCount];
  assert color = 0 | color = far.deliveredColor + 1
    "far: packet lost, repeated or out of order";
  if color > 0 then
    far.deliveredColor := color;
  end;
end;

rule "far sends ack or nak"
  (far.ackRequest | far.nakRequest) & Room(FAR)
==>
var
  frame: Frame;
begin
  undefine frame;
  if far.nakRequest then
    frame.kind := NAK;
  else
    frame.kind := ACK;
  end;
  frame.seq := (far.expected + SEQ_MOD - 1) % SEQ_MOD;
  Send(FAR, frame);
  far.ackRequest := false;
  far.nakRequest := false;
end;

rule "far sends data"
  far.next < far.count & Room(FAR)
==>
var
  frame: Frame;
begin
  undefine frame;
  frame.kind := DATA;
  frame.seq := (far.base + far.next) % SEQ_MOD;
  frame.color := far.replay[frame.seq % REPLAY_PKTS].color;
  Send(FAR, frame);
  far.next := far.next + 1;
end;

rule "far replay timer expires"
  far.count > 0 & far.next > 0
==>
begin
  far.next := 0;
end;

rule "far receives a frame"
  line[NEAR].count > 0
==>
begin
  FarReceive(Pop(NEAR));
end;

rule "far receives a corrupted frame"
  line[NEAR].count > 0 & line[NEAR].frame[0].kind = DATA
==>
var
  frame: Frame;
begin
  frame := Pop(NEAR);
  undefine frame;
  frame.kind := BAD;
  FarReceive(frame);
end;

-- LINE ERRORS

ruleset s: Side do
  rule "frame lost"
    line[s].count > 0
  ==>
  var
    frame: Frame;
  begin
    frame := Pop(s);
  end;
end;

-- NEAR NODE, ONE CORE CLOCK

-- Every register is read from the state before the edge and written once.
-- take: 0 no frame from the receive FIFO, 1 a good frame, 2 a frame with a
-- bad CRC. write: 0 no core packet, else a packet of color write - 1.
ruleset take: 0..2; write: 0..3; coreRead: boolean; txReady: boolean; timer: boolean do
  rule "near clock"
    (take = 0 | line[FAR].count > 0) &
    (take != 2 | line[FAR].frame[0].kind = DATA) &
    (write = 0 | (TRAFFIC_OUT & Distance(near.ackPtr, near.writePtr) < REPLAY_PKTS &
                  (write = 1 | write - 1 = near.sentColor + 1))) &
    (!coreRead | near.rxCount > 0) &
    (!timer | near.ackPtr != near.writePtr)
  ==>
  var
    old: NearNode;
    frame: Frame;
    accepting: boolean;
    freeing: boolean;
    replaying: boolean;
    newAckPtr: Seq;
    newExpected: Seq;
    ackPtr: Seq;
    expected: Seq;
    credit: RxCount;
    distance: Seq;
    outstanding: ReplayCount;
    slot: ReplaySlot;
    color: Color;
    sendCtl: boolean;
    sendData: boolean;
    sendPtr: Seq;
    setAck: boolean;
    setNak: boolean;
    clearNak: boolean;
    out: Frame;
  begin
    old := near;

    -- BYPASS FROM COMMIT
    accepting := old.commit.valid & old.commit.action = ACCEPT;
    freeing := old.commit.valid & (old.commit.action = FREE | old.commit.action = FREE_REPLAY);
    replaying := old.commit.valid & old.commit.action = FREE_REPLAY;
    newExpected := old.expected;
    newAckPtr := old.ackPtr;
    credit := RX_PKTS - old.rxCount;
    if accepting then
      newExpected := (old.expected + 1) % SEQ_MOD;
      credit := credit - 1;
    end;
    if freeing then
      newAckPtr := (old.ackPtr + old.commit.freeCount) % SEQ_MOD;
    end;
    expected := newExpected;
    ackPtr := newAckPtr;

    -- CLASSIFY
    undefine near.commit;
    near.commit.valid := false;
    if take > 0 then
      frame := Pop(FAR);
      if take = 2 then
        undefine frame;
        frame.kind := BAD;
      end;
      near.commit.valid := true;

      switch frame.kind
      case DATA:
        distance := Distance(expected, frame.seq);
        if distance = 0 & credit > 0 then
          near.commit.action := ACCEPT;
          near.commit.color := frame.color;
        elsif distance < REPLAY_PKTS then
          near.commit.action := REQUEST_NAK;
        else
          near.commit.action := REPEAT_ACK;
        end;
      case BAD:
        near.commit.action := REQUEST_NAK;
      case ACK, NAK:
        distance := Distance(ackPtr, frame.seq);
        if distance = SEQ_MOD - 1 then
          near.commit.freeCount := 0;
        else
          assert distance < Distance(ackPtr, old.writePtr) "ack beyond the newest replay entry";
          near.commit.freeCount := distance + 1;
        end;
        if frame.kind = ACK then
          near.commit.action := FREE;
        else
          near.commit.action := FREE_REPLAY;
        end;
      end;
    end;

    -- COMMIT
    setAck := false;
    setNak := false;
    clearNak := false;
    if old.commit.valid then
      switch old.commit.action
      case ACCEPT:
        assert old.rxCount < RX_PKTS "receive buffer overflow";
        near.rxColor[old.rxWrite] := old.commit.color;
        near.rxWrite := (old.rxWrite + 1) % RX_PKTS;
        if old.commit.color > storedColor[FAR] then
          storedColor[FAR] := old.commit.color;
        end;
        near.expected := newExpected;
        near.nakPending := false;
        clearNak := true;
        setAck := true;
      case REQUEST_NAK:
        if !old.nakPending then
          near.nakPending := true;
          setNak := true;
        end;
      case REPEAT_ACK:
        setAck := true;
      case FREE, FREE_REPLAY:
        for i: ReplaySlot do
          if i < old.commit.freeCount then
            slot := (old.ackPtr + i) % REPLAY_PKTS;
            assert old.owned[slot] "replay entry freed twice";
            assert old.replayColor[slot] <= storedColor[NEAR]
              "replay entry freed before the far node stored it";
            near.owned[slot] := false;
            undefine near.replayColor[slot];
          end;
        end;
        near.ackPtr := newAckPtr;
      end;
    end;

    -- TRANSMIT LINE
    -- Acks and naks go ahead of data so that their latency stays bounded.
    sendCtl := txReady & Room(NEAR) & (old.ackRequest | old.nakRequest);
    sendData := txReady & Room(NEAR) & !sendCtl & old.sendValid;
    undefine out;
    if sendCtl then
      if old.nakRequest then
        out.kind := NAK;
      else
        out.kind := ACK;
      end;
      out.seq := (old.expected + SEQ_MOD - 1) % SEQ_MOD;
      Send(NEAR, out);
    elsif sendData then
      out.kind := DATA;
      out.seq := old.sendSeq;
      out.color := old.sendColor;
      Send(NEAR, out);
    end;
    near.ackRequest := (old.ackRequest & !sendCtl) | setAck;
    near.nakRequest := (old.nakRequest & !sendCtl & !clearNak) | setNak;

    -- REPLAY ENGINE
    sendPtr := old.sendPtr;
    outstanding := Distance(old.ackPtr, old.writePtr);
    if Distance(old.ackPtr, old.sendPtr) < outstanding & (!old.sendValid | sendData) then
      near.sendValid := true;
      near.sendSeq := old.sendPtr;
      near.sendColor := old.replayColor[old.sendPtr % REPLAY_PKTS];
      sendPtr := (old.sendPtr + 1) % SEQ_MOD;
    elsif sendData then
      near.sendValid := false;
      undefine near.sendSeq;
      undefine near.sendColor;
    end;

    -- A nak or a timer expiry restarts the replay from the oldest entry and
    -- wins over the engine's own increment in the same cycle. An ack only
    -- pulls the send pointer up to the new ack pointer.
    if replaying | timer then
      sendPtr := newAckPtr;
    elsif freeing & Distance(old.ackPtr, sendPtr) < Distance(old.ackPtr, newAckPtr) then
      sendPtr := newAckPtr;
    end;
    near.sendPtr := sendPtr;

    -- CORE WRITE
    if write > 0 then
      slot := old.writePtr % REPLAY_PKTS;
      assert !old.owned[slot] "replay entry overwritten while owned";
      near.owned[slot] := true;
      near.replayColor[slot] := write - 1;
      near.writePtr := (old.writePtr + 1) % SEQ_MOD;
      if write > 1 then
        near.sentColor := write - 1;
      end;
    end;

    -- CORE READ
    near.rxCount := old.rxCount;
    if accepting then
      near.rxCount := near.rxCount + 1;
    end;
    if coreRead then
      color := old.rxColor[old.rxRead];
      undefine near.rxColor[old.rxRead];
      near.rxRead := (old.rxRead + 1) % RX_PKTS;
      near.rxCount := near.rxCount - 1;
      assert color = 0 | color = old.deliveredColor + 1
        "packet lost, repeated or out of order";
      if color > 0 then
        near.deliveredColor := color;
      end;
    end;
  end;
end;

-- START

startstate "link up"
begin
  undefine near;
  undefine far;
  undefine line;

  near.ackPtr := 0;
  near.writePtr := 0;
  near.sendPtr := 0;
  for s: ReplaySlot do
    near.owned[s] := false;
  end;
  near.sendValid := false;
  near.expected := 0;
  near.nakPending := false;
  near.ackRequest := false;
  near.nakRequest := false;
  near.rxWrite := 0;
  near.rxRead := 0;
  near.rxCount := 0;
  near.commit.valid := false;
  near.sentColor := 0;
  near.deliveredColor := 0;

  far.base := 0;
  far.count := 0;
  far.next := 0;
  for s: ReplaySlot do
    far.replay[s].owned := false;
  end;
  far.expected := 0;
  far.nakPending := false;
  far.ackRequest := false;
  far.nakRequest := false;
  far.rxCount := 0;
  far.sentColor := 0;
  far.deliveredColor := 0;

  for s: Side do
    line[s].count := 0;
    storedColor[s] := 0;
  end;
end;

-- PROPERTIES

liveness "every packet written is delivered and acknowledged"
  near.ackPtr = near.writePtr & !near.sendValid & !near.commit.valid & near.rxCount = 0 &
  far.count = 0 & far.rxCount = 0;
