-- Link restart between two ports, one rule per tree cycle

const
  -- scaled sizes and times
  UP_DEPTH: 2;
  DOWN_DEPTH: 3;
  MAX_LENGTH: 2;
  MAX_STAGES: 2;
  QUIET_CYCLES: 5;
  RETRY_CYCLES: 9;

  -- a window of 0 gives the REPLY rule as first written
  REPLY_WINDOW: 4;

  -- resets and packets after power-on, and restarts allowed between resets
  RESETS: 3;
  RESET_ANY_TIME: true;
  PACKETS: 3;
  RESTART_LIMIT: 2;

type
  port_t: 0..1;
  vc_t: 0..1;
  stage_t: 1..MAX_STAGES;
  count_t: 0..DOWN_DEPTH;
  length_t: 0..MAX_LENGTH;
  link_state_t: enum {RESET, DOWN, QUIET, UP};
  kind_t: enum {IDLE, HEADER, DATA, REQUEST, REPLY};
  event_t: enum {NO_EVENT, RESET_EDGE, FREE_UP, FREE_DOWN,
                 UP_PACKET_0, UP_PACKET_1, UP_PACKET_2,
                 DOWN_PACKET_0, DOWN_PACKET_1, DOWN_PACKET_2};

  slot_t: record
    kind: kind_t;
    vc: vc_t;
    length: length_t;
    stale: boolean;
    credit: array [vc_t] of boolean;
    credit_stale: boolean;
  end;

  port_rec_t: record
    state: link_state_t;
    timer: 0..RETRY_CYCLES;
    request_due: boolean;
    used: array [vc_t] of count_t;
    open: array [vc_t] of boolean;
    remaining: array [vc_t] of length_t;
    owed: array [vc_t] of count_t;
    credits: array [vc_t] of count_t;
    credit_stale: array [vc_t] of boolean;
    sending: array [vc_t] of boolean;
    header_due: array [vc_t] of boolean;
    left: array [vc_t] of length_t;
    restarts: 0..RESTART_LIMIT;
  end;

var
  port: array [port_t] of port_rec_t;
  pipe: array [port_t] of array [stage_t] of slot_t;
  stages: array [port_t] of stage_t;
  resets_left: 0..RESETS;
  packets_left: 0..PACKETS;

function depth(vc: vc_t): count_t;
begin
  if vc = 0 then
    return UP_DEPTH;
  end;
  return DOWN_DEPTH;
end;

procedure ClearSlot(var slot: slot_t);
begin
  undefine slot;
  slot.kind := IDLE;
  for vc: vc_t do
    slot.credit[vc] := false;
  end;
end;

procedure ResetPort(p: port_t);
begin
  undefine port[p];
  port[p].state := RESET;
  port[p].request_due := false;
  port[p].restarts := 0;
  for vc: vc_t do
    port[p].used[vc] := 0;
    port[p].open[vc] := false;
    port[p].owed[vc] := 0;
    port[p].credits[vc] := 0;
    port[p].sending[vc] := false;
  end;
end;

procedure StopSending(p: port_t; vc: vc_t);
begin
  port[p].sending[vc] := false;
  undefine port[p].header_due[vc];
  undefine port[p].left[vc];
end;

procedure ClearCredits(p: port_t);
begin
  for vc: vc_t do
    port[p].credits[vc] := 0;
    undefine port[p].credit_stale[vc];
    port[p].owed[vc] := 0;
  end;
end;

-- Ghost stale bits on all that crossed a cut of port p's receive side
procedure MarkCut(p: port_t);
begin
  for s: stage_t do
    if s <= stages[1 - p] & (pipe[1 - p][s].kind = HEADER | pipe[1 - p][s].kind = DATA) then
      pipe[1 - p][s].stale := true;
    end;
    if s <= stages[p] & (pipe[p][s].credit[0] | pipe[p][s].credit[1]) then
      pipe[p][s].credit_stale := true;
    end;
  end;
  for vc: vc_t do
    if port[1 - p].credits[vc] > 0 then
      port[1 - p].credit_stale[vc] := true;
    end;
  end;
end;

procedure EnterUp(p: port_t);
begin
  port[p].state := UP;
  undefine port[p].timer;
  for vc: vc_t do
    port[p].owed[vc] := depth(vc) - port[p].used[vc];
  end;
end;

procedure Restart(p: port_t; var cut: boolean);
begin
  cover "restart with a partial packet" port[p].open[0] | port[p].open[1];
  cover "restart while sending" port[p].sending[0] | port[p].sending[1];
  port[p].state := QUIET;
  port[p].timer := 0;
  ClearCredits(p);
  for vc: vc_t do
    StopSending(p, vc);
  end;
  if port[p].restarts = RESTART_LIMIT then
    error "restart loop";
  end;
  port[p].restarts := port[p].restarts + 1;
  cut := true;
end;

procedure AcceptWord(p: port_t; x: slot_t);
begin
  alias vc: x.vc do
    if x.stale then
      error "word of an old incarnation accepted";
    end;
    if port[p].used[vc] = depth(vc) then
      error "buffer overrun";
    end;
    port[p].used[vc] := port[p].used[vc] + 1;
    if x.kind = HEADER then
      if port[p].open[vc] then
        error "header inside an open packet";
      end;
      if x.length > 0 then
        port[p].open[vc] := true;
        port[p].remaining[vc] := x.length;
      end;
    else
      if !port[p].open[vc] then
        error "data word outside a packet";
      end;
      port[p].remaining[vc] := port[p].remaining[vc] - 1;
      if port[p].remaining[vc] = 0 then
        port[p].open[vc] := false;
        undefine port[p].remaining[vc];
      end;
    end;
  end;
end;

procedure AcceptCredits(p: port_t; x: slot_t);
begin
  for vc: vc_t do
    if x.credit[vc] then
      if port[p].credits[vc] = depth(vc) then
        error "credit beyond the partner buffer";
      end;
      if port[p].credits[vc] > 0 & port[p].credit_stale[vc] != x.credit_stale then
        error "credits of two incarnations mixed";
      end;
      port[p].credits[vc] := port[p].credits[vc] + 1;
      port[p].credit_stale[vc] := x.credit_stale;
    end;
  end;
end;

-- Arrival at port p, in the state that p had at the start of the cycle
procedure Receive(p: port_t; x: slot_t; var cut: boolean);
begin
  switch port[p].state
  case RESET:
    cover "request lost in reset" x.kind = REQUEST;

  case DOWN:
    switch x.kind
    case IDLE, HEADER, DATA:
    case REQUEST:
      cover "requests crossed" port[1 - p].state = QUIET;
      Restart(p, cut);
    case REPLY:
      if port[p].timer + 1 < REPLY_WINDOW then
        cover "reply inside the window ignored" true;
      else
        EnterUp(p);
      end;
    else
      error "unexpected arrival in DOWN";
    end;

  case QUIET:
    -- dropped by the rule as written, and never seen once the window is in
    if REPLY_WINDOW > 0 & (x.credit[0] | x.credit[1]) then
      error "credit arrived in QUIET";
    end;
    switch x.kind
    case IDLE:
    case HEADER, DATA:
      if REPLY_WINDOW > 0 then
        error "word arrived in QUIET";
      end;
    case REQUEST:
      cover "request ignored in QUIET" true;
    case REPLY:
      if REPLY_WINDOW > 0 then
        error "REPLY arrived in QUIET";
      end;
    else
      error "unexpected arrival in QUIET";
    end;

  case UP:
    AcceptCredits(p, x);
    switch x.kind
    case IDLE:
    case HEADER, DATA:
      AcceptWord(p, x);
    case REQUEST:
      Restart(p, cut);
    case REPLY:
      cover "reply ignored in UP" true;
    else
      error "unexpected arrival in UP";
    end;
  end;
end;

function PacketChannel(e: event_t): vc_t;
begin
  switch e
  case DOWN_PACKET_0, DOWN_PACKET_1, DOWN_PACKET_2:
    return 1;
  end;
  return 0;
end;

function PacketLength(e: event_t): length_t;
begin
  switch e
  case UP_PACKET_1, DOWN_PACKET_1:
    return 1;
  case UP_PACKET_2, DOWN_PACKET_2:
    return 2;
  end;
  return 0;
end;

function IsStart(e: event_t): boolean;
begin
  switch e
  case NO_EVENT, RESET_EDGE, FREE_UP, FREE_DOWN:
    return false;
  end;
  return true;
end;

function EventAllowed(p: port_t; e: event_t): boolean;
begin
  switch e
  case NO_EVENT:
    return true;
  case RESET_EDGE:
    if port[p].state = RESET then
      return true;
    end;
    return resets_left > 0
           & (RESET_ANY_TIME | port[0].state = UP & port[1].state = UP);
  case FREE_UP:
    return port[p].used[0] > 0;
  case FREE_DOWN:
    return port[p].used[1] > 0;
  case UP_PACKET_0, UP_PACKET_1, UP_PACKET_2:
    return port[p].state = UP & packets_left > 0 & !port[p].sending[0];
  else
    return port[p].state = UP & packets_left > 0 & !port[p].sending[1]
           & port[p].credits[1] >= PacketLength(e) + 1;
  end;
end;

procedure Free(p: port_t; vc: vc_t);
begin
  port[p].used[vc] := port[p].used[vc] - 1;
  if port[p].state = UP then
    port[p].owed[vc] := port[p].owed[vc] + 1;
  end;
end;

procedure Start(p: port_t; vc: vc_t; length: length_t);
begin
  -- an arrival earlier in the cycle may have taken the port out of UP
  if port[p].state = UP then
    packets_left := packets_left - 1;
    port[p].sending[vc] := true;
    port[p].header_due[vc] := true;
    port[p].left[vc] := length;
  end;
end;

procedure ApplyEvent(p: port_t; e: event_t; var cut: boolean);
begin
  switch e
  case NO_EVENT:
  case RESET_EDGE:
    if port[p].state = RESET then
      cover "reset released while the partner is in reset" port[1 - p].state = RESET;
      port[p].state := DOWN;
      port[p].timer := 0;
      port[p].request_due := true;
    else
      cover "reset in QUIET" port[p].state = QUIET;
      cover "reset mid-packet" port[p].sending[0] | port[p].sending[1] | port[p].open[0] | port[p].open[1];
      resets_left := resets_left - 1;
      ResetPort(p);
      port[1 - p].restarts := 0;
      cut := true;
    end;
  case FREE_UP:
    Free(p, 0);
  case FREE_DOWN:
    Free(p, 1);
  else
    Start(p, PacketChannel(e), PacketLength(e));
  end;
end;

procedure SendWord(p: port_t; vc: vc_t; var out: slot_t);
begin
  if port[p].credits[vc] = 0 then
    error "word sent without a credit";
  end;
  out.vc := vc;
  out.stale := port[p].credit_stale[vc];
  port[p].credits[vc] := port[p].credits[vc] - 1;
  if port[p].credits[vc] = 0 then
    undefine port[p].credit_stale[vc];
  end;
  if port[p].header_due[vc] then
    out.kind := HEADER;
    out.length := port[p].left[vc];
    port[p].header_due[vc] := false;
  else
    out.kind := DATA;
    port[p].left[vc] := port[p].left[vc] - 1;
  end;
  if port[p].left[vc] = 0 then
    StopSending(p, vc);
  end;
end;

-- Second half of port p's cycle: timers, padding, credit return, transmit
procedure Transmit(p: port_t; var out: slot_t);
begin
  ClearSlot(out);
  switch port[p].state
  case RESET:

  case DOWN:
    if port[p].request_due then
      port[p].request_due := false;
      out.kind := REQUEST;
    else
      port[p].timer := port[p].timer + 1;
      if port[p].timer = RETRY_CYCLES then
        port[p].timer := 0;
        out.kind := REQUEST;
      end;
    end;

  case QUIET:
    for vc: vc_t do
      cover "padding waits for room" port[p].open[vc] & port[p].used[vc] = depth(vc);
      if port[p].open[vc] & port[p].used[vc] < depth(vc) then
        cover "padding written" true;
        port[p].used[vc] := port[p].used[vc] + 1;
        port[p].remaining[vc] := port[p].remaining[vc] - 1;
        if port[p].remaining[vc] = 0 then
          port[p].open[vc] := false;
          undefine port[p].remaining[vc];
        end;
      end;
    end;
    if port[p].timer < QUIET_CYCLES then
      port[p].timer := port[p].timer + 1;
    end;
    if port[p].timer = QUIET_CYCLES & !port[p].open[0] & !port[p].open[1] then
      out.kind := REPLY;
      EnterUp(p);
    end;

  case UP:
    for vc: vc_t do
      if port[p].owed[vc] > 0 then
        out.credit[vc] := true;
        out.credit_stale := false;
        port[p].owed[vc] := port[p].owed[vc] - 1;
      end;
    end;
    -- down words never wait, so the down channel has priority
    if port[p].sending[1] then
      SendWord(p, 1, out);
    elsif port[p].sending[0] & port[p].credits[0] > 0 then
      SendWord(p, 0, out);
    end;
  end;
end;

-- Count of what is on its way on one channel of the link from p
function FreshWords(p: port_t; vc: vc_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: stage_t do
    if s <= stages[p] & (pipe[p][s].kind = HEADER | pipe[p][s].kind = DATA) then
      if pipe[p][s].vc = vc & !pipe[p][s].stale then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function FreshPulses(p: port_t; vc: vc_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: stage_t do
    if s <= stages[p] & pipe[p][s].credit[vc] then
      if !pipe[p][s].credit_stale then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function FreshCredits(p: port_t; vc: vc_t): count_t;
begin
  if port[p].credits[vc] = 0 then
    return 0;
  end;
  if port[p].credit_stale[vc] then
    return 0;
  end;
  return port[p].credits[vc];
end;

function PipeEmpty(p: port_t): boolean;
begin
  for s: stage_t do
    if s <= stages[p] then
      if pipe[p][s].kind != IDLE | pipe[p][s].credit[0] | pipe[p][s].credit[1] then
        return false;
      end;
    end;
  end;
  return true;
end;

ruleset latency0: stage_t; latency1: stage_t do
  startstate "power-on reset"
  begin
    resets_left := RESETS;
    packets_left := PACKETS;
    undefine pipe;
    -- the mirrored pair of latencies gives the same states
    if latency0 <= latency1 then
      stages[0] := latency0;
      stages[1] := latency1;
    else
      stages[0] := latency1;
      stages[1] := latency0;
    end;
    for p: port_t do
      ResetPort(p);
      for s: stage_t do
        if s <= stages[p] then
          ClearSlot(pipe[p][s]);
        end;
      end;
    end;
  end;
end;

ruleset event0: event_t; event1: event_t do
  rule "cycle"
    EventAllowed(0, event0) & EventAllowed(1, event1)
    & !(event0 = RESET_EDGE & event1 = RESET_EDGE & port[0].state != RESET
        & port[1].state != RESET & resets_left < 2)
    & !(IsStart(event0) & IsStart(event1) & packets_left < 2)
  ==>
  var
    arrival: array [port_t] of slot_t;
    out: array [port_t] of slot_t;
    cut: array [port_t] of boolean;
  begin
    for p: port_t do
      arrival[1 - p] := pipe[p][stages[p]];
      cut[p] := false;
    end;

    -- arrivals, then the cycle's events
    for p: port_t do
      Receive(p, arrival[p], cut[p]);
    end;
    ApplyEvent(0, event0, cut[0]);
    ApplyEvent(1, event1, cut[1]);
    for p: port_t do
      if cut[p] then
        MarkCut(p);
      end;
    end;

    for p: port_t do
      Transmit(p, out[p]);
    end;

    -- shift the link registers
    for p: port_t do
      for s := MAX_STAGES to 2 by -1 do
        if s <= stages[p] then
          pipe[p][s] := pipe[p][s - 1];
        end;
      end;
      pipe[p][1] := out[p];
    end;
  end;
end;

-- Credits held or on their way never exceed the free entries
ruleset p: port_t; vc: vc_t do
  invariant "credits never exceed free entries"
    port[p].state = UP
    -> FreshCredits(p, vc) + FreshPulses(1 - p, vc) + port[1 - p].owed[vc] + FreshWords(p, vc)
       <= depth(vc) - port[1 - p].used[vc];
end;

ruleset p: port_t do
  invariant "no credits outside UP"
    port[p].state != UP -> port[p].credits[0] = 0 & port[p].credits[1] = 0;
end;

-- Both ends up with every credit accounted for
liveness "link settles"
  forall p: port_t do
    port[p].state = UP
    & forall vc: vc_t do
        (port[p].credits[vc] = 0 | !port[p].credit_stale[vc])
        & FreshCredits(p, vc) + FreshPulses(1 - p, vc) + port[1 - p].owed[vc] + FreshWords(p, vc)
          = depth(vc) - port[1 - p].used[vc]
      end
  end;
