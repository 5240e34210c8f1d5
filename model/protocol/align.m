-- Alignment and down admission on a few nodes, one rule per tree cycle

const
  SCENARIO: 1;
  RULE_KEPT: true;

  -- scaled sizes
  NODES: 4;
  PORTS: 4;
  LOCAL: PORTS;
  ROOT: PORTS;
  CLASSES: 2;
  LENGTH: 2;
  PACKETS: 4;
  UP_DEPTH: 3;
  PACKET_DEPTH: 5;
  WORD_DEPTH: 2;
  EJECT_DEPTH: 5;

type
  node_t: 0..NODES - 1;
  port_t: 0..PORTS - 1;
  source_t: 0..PORTS;
  class_t: 0..CLASSES - 1;
  index_t: 0..LENGTH;
  count_t: 0..PACKET_DEPTH;
  slot_t: 0..PACKET_DEPTH - 1;
  program_t: 0..PACKETS;

  word_rec_t: record
    cls: class_t;
    index: index_t;
  end;

  fifo_t: record
    count: count_t;
    entry: array [slot_t] of word_rec_t;
  end;

  route_t: record
    valid: boolean;
    contributor: array [source_t] of boolean;
    root: boolean;
    parent: port_t;
    down: array [source_t] of boolean;
  end;

  link_t: record
    connected: boolean;
    node: node_t;
    port: port_t;
  end;

  program_rec_t: record
    packets: program_t;
    cls: array [0..PACKETS - 1] of class_t;
    sent: program_t;
    index: index_t;
  end;

  node_rec_t: record
    up: array [source_t] of fifo_t;
    down: array [port_t] of fifo_t;
    eject: count_t;
    owned: array [source_t] of boolean;
    owner: array [source_t] of source_t;
    issuing: boolean;
    issue_class: class_t;
    issue_index: index_t;
    eject_open: boolean;
    eject_class: class_t;
    eject_index: index_t;
    delivered: array [class_t] of program_t;
  end;

var
  route: array [node_t] of array [class_t] of route_t;
  link: array [node_t] of array [port_t] of link_t;
  program: array [node_t] of array [source_t] of program_rec_t;
  expected: array [node_t] of array [class_t] of program_t;
  node: array [node_t] of node_rec_t;

-- Scenario set-up

procedure Connect(a: node_t; pa: port_t; b: node_t; pb: port_t);
begin
  link[a][pa].connected := true;
  link[a][pa].node := b;
  link[a][pa].port := pb;
  link[b][pb].connected := true;
  link[b][pb].node := a;
  link[b][pb].port := pa;
end;

procedure Route(n: node_t; c: class_t; first: source_t; second: source_t;
                is_root: boolean; parent: port_t);
begin
  route[n][c].valid := true;
  route[n][c].contributor[first] := true;
  route[n][c].contributor[second] := true;
  route[n][c].root := is_root;
  if !is_root then
    route[n][c].parent := parent;
  end;
end;

procedure Down(n: node_t; c: class_t; d: source_t);
begin
  route[n][c].down[d] := true;
end;

-- Packets of classes first, second, first and so on
procedure Program(n: node_t; s: source_t; first: class_t; second: class_t; packets: program_t);
begin
  program[n][s].packets := packets;
  for i := 0 to PACKETS - 1 do
    if i < packets then
      if i % 2 = 0 then
        program[n][s].cls[i] := first;
      else
        program[n][s].cls[i] := second;
      end;
    end;
  end;
  program[n][s].sent := 0;
  program[n][s].index := 0;
end;

procedure ClearTables();
begin
  for n: node_t do
    for c: class_t do
      undefine route[n][c];
      route[n][c].valid := false;
      for s: source_t do
        route[n][c].contributor[s] := false;
        route[n][c].down[s] := false;
      end;
      expected[n][c] := 0;
    end;
    for p: port_t do
      undefine link[n][p];
      link[n][p].connected := false;
    end;
    for s: source_t do
      undefine program[n][s];
      program[n][s].packets := 0;
      program[n][s].sent := 0;
    end;
  end;
end;

-- Case a, classes 10 (0) and 20 (1) rooted at P (0) with contributors on
-- links 0 and 3.
-- N (1) hangs below P's link 0 and M (2) below link 3, both on their port 2.
-- With the rule broken, N takes class 10 from its cores and class 20 from
-- the child on its link 1, so N can send them in either order.
procedure TreeClasses();
begin
  Connect(0, 0, 1, 2);
  Connect(0, 3, 2, 2);
  for c: class_t do
    Route(0, c, 0, 3, true, 0);
    Down(0, c, 0);
    Down(0, c, 3);
    Route(2, c, LOCAL, LOCAL, false, 2);
    Down(2, c, LOCAL);
    Down(1, c, LOCAL);
    Program(2, LOCAL, 0, 1, 4);
    expected[1][c] := 2;
    expected[2][c] := 2;
  end;
  if RULE_KEPT then
    for c: class_t do
      Route(1, c, LOCAL, 1, false, 2);
    end;
    Program(1, LOCAL, 0, 1, 4);
    Program(1, 1, 0, 1, 4);
  else
    Route(1, 0, LOCAL, LOCAL, false, 2);
    Route(1, 1, 1, 1, false, 2);
    Program(1, LOCAL, 0, 0, 2);
    Program(1, 1, 1, 1, 2);
  end;
end;

-- Case b, a ring X0..X3, port 0 towards +x and port 1 towards -x. Class 10 (0)
-- is rooted at X0 and class 20 (1) at X2, each fed by its root's cores and
-- ejected at every node of its tree. Both trees run along +x when the rule
-- is broken. Kept, class 20 goes +x to X3 and -x to X1 and X0.
procedure Ring();
begin
  for n: node_t do
    Connect(n, 0, (n + 1) % NODES, 1);
  end;
  Route(0, 0, LOCAL, LOCAL, true, 0);
  Route(2, 1, LOCAL, LOCAL, true, 0);
  for n: node_t do
    for c: class_t do
      Down(n, c, LOCAL);
      expected[n][c] := 3;
    end;
  end;
  Down(0, 0, 0);
  Down(1, 0, 0);
  Down(2, 0, 0);
  if RULE_KEPT then
    Down(2, 1, 0);
    Down(2, 1, 1);
    Down(1, 1, 1);
  else
    Down(2, 1, 0);
    Down(3, 1, 0);
    Down(0, 1, 0);
  end;
  Program(0, LOCAL, 0, 0, 3);
  Program(2, LOCAL, 1, 1, 3);
end;

-- Case c, a 2x2 square. X (0) reaches Y (1) and Z (2) on its ports 0 and 1,
-- W (3) reaches Y and Z on its ports 0 and 1, and Y and Z see X on port 0
-- and W on port 1. Class A (0) is rooted at X and class B (1) at W, each fed by its
-- root's cores and ejected at Y and Z only.
procedure Square();
begin
  Connect(0, 0, 1, 0);
  Connect(0, 1, 2, 0);
  Connect(3, 0, 1, 1);
  Connect(3, 1, 2, 1);
  Route(0, 0, LOCAL, LOCAL, true, 0);
  Route(3, 1, LOCAL, LOCAL, true, 0);
  for c: class_t do
    Down(1, c, LOCAL);
    Down(2, c, LOCAL);
    expected[1][c] := 2;
    expected[2][c] := 2;
  end;
  Down(0, 0, 0);
  Down(0, 0, 1);
  Down(3, 1, 0);
  Down(3, 1, 1);
  Program(0, LOCAL, 0, 0, 2);
  Program(3, LOCAL, 1, 1, 2);
end;

-- Case d, the tree of case a with classes 1 (0) and 2 (1) from the cores of N and M
-- alone. Broken, M injects them in the opposite order to N.
procedure Order();
begin
  Connect(0, 0, 1, 2);
  Connect(0, 3, 2, 2);
  for c: class_t do
    Route(0, c, 0, 3, true, 0);
    Down(0, c, 0);
    Down(0, c, 3);
    for n := 1 to 2 do
      Route(n, c, LOCAL, LOCAL, false, 2);
      Down(n, c, LOCAL);
      expected[n][c] := 2;
    end;
  end;
  Program(1, LOCAL, 0, 1, 4);
  if RULE_KEPT then
    Program(2, LOCAL, 0, 1, 4);
  else
    Program(2, LOCAL, 1, 0, 4);
  end;
end;

-- Sizes and admission

function PerWord(): boolean;
begin
  return SCENARIO = 3 & !RULE_KEPT;
end;

function DownDepth(): count_t;
begin
  if PerWord() then
    return WORD_DEPTH;
  end;
  return PACKET_DEPTH;
end;

-- Free entries at destination d of node n, as seen at the start of the cycle
function Room(n: node_t; d: source_t): count_t;
begin
  if d = LOCAL then
    return EJECT_DEPTH - node[n].eject;
  end;
  return DownDepth() - node[link[n][d].node].down[link[n][d].port].count;
end;

function Head(f: fifo_t; c: class_t; k: index_t): boolean;
begin
  return f.count > 0 & f.entry[0].cls = c & f.entry[0].index = k;
end;

procedure Push(var f: fifo_t; c: class_t; k: index_t; depth: count_t);
begin
  if f.count = depth then
    error "buffer overrun";
  end;
  f.entry[f.count].cls := c;
  f.entry[f.count].index := k;
  f.count := f.count + 1;
end;

procedure Pop(var f: fifo_t);
begin
  for i: slot_t do
    if i + 1 < f.count then
      f.entry[i] := f.entry[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.entry[f.count];
end;

-- Every contributor holds word k of class c at its head
function Aligned(n: node_t; c: class_t; k: index_t): boolean;
begin
  if !route[n][c].valid then
    return false;
  end;
  for s: source_t do
    if route[n][c].contributor[s] & !Head(node[n].up[s], c, k) then
      return false;
    end;
  end;
  return true;
end;

-- The scheduler's next word, if every contributor holds it
function ReadyClass(n: node_t; reverse: boolean; var c: class_t; var k: index_t): boolean;
begin
  if node[n].issuing then
    c := node[n].issue_class;
    k := node[n].issue_index;
    return Aligned(n, c, k);
  end;
  k := 0;
  for i: class_t do
    if reverse then
      c := CLASSES - 1 - i;
    else
      c := i;
    end;
    if Aligned(n, c, 0) then
      return true;
    end;
  end;
  return false;
end;

-- A down word of class c at index k may enter the broadcast stage of node n
function Admitted(n: node_t; s: source_t; c: class_t; k: index_t): boolean;
var need: count_t;
begin
  if PerWord() | k > 0 then
    need := 1;
  else
    need := LENGTH + 1;
  end;
  for d: source_t do
    if route[n][c].down[d] then
      if k = 0 & node[n].owned[d] then
        return false;
      end;
      if k > 0 & (!node[n].owned[d] | node[n].owner[d] != s) then
        error "down word of a packet that owns no destination";
      end;
      if Room(n, d) < need then
        if !PerWord() & k > 0 then
          error "admitted down word found no room";
        end;
        return false;
      end;
    end;
  end;
  return true;
end;

procedure Eject(var next: node_rec_t; c: class_t; k: index_t);
begin
  if k = 0 then
    if next.eject_open then
      error "ejection packets interleaved";
    end;
    next.eject_open := true;
    next.eject_class := c;
  else
    if !next.eject_open | next.eject_class != c | next.eject_index + 1 != k then
      error "ejection packet out of order";
    end;
  end;
  next.eject_index := k;
  if k = LENGTH then
    next.eject_open := false;
    undefine next.eject_class;
    undefine next.eject_index;
    next.delivered[c] := next.delivered[c] + 1;
  end;
  next.eject := next.eject + 1;
end;

-- Broadcast one down word from source s of node n to its destinations
procedure Broadcast(var next: array [node_t] of node_rec_t; n: node_t; s: source_t;
                    c: class_t; k: index_t);
begin
  for d: source_t do
    if route[n][c].down[d] then
      if d = LOCAL then
        Eject(next[n], c, k);
      else
        Push(next[link[n][d].node].down[link[n][d].port], c, k, DownDepth());
      end;
      if k = 0 then
        next[n].owned[d] := true;
        next[n].owner[d] := s;
      end;
      if k = LENGTH then
        next[n].owned[d] := false;
        undefine next[n].owner[d];
      end;
    end;
  end;
end;

-- Pop the contributors of word k of class c and track the packet
procedure Issue(var next: node_rec_t; n: node_t; c: class_t; k: index_t);
begin
  for s: source_t do
    if route[n][c].contributor[s] then
      Pop(next.up[s]);
    end;
  end;
  if k = LENGTH then
    next.issuing := false;
    undefine next.issue_class;
    undefine next.issue_index;
  else
    next.issuing := true;
    next.issue_class := c;
    next.issue_index := k + 1;
  end;
end;

-- More than one class or down source could go first at node n
function Conflict(n: node_t): boolean;
var
  classes: 0..CLASSES;
  sources: 0..PORTS + 1;
  c: class_t;
  k: index_t;
begin
  classes := 0;
  if !node[n].issuing then
    for i: class_t do
      if Aligned(n, i, 0) then
        classes := classes + 1;
      end;
    end;
  end;
  sources := 0;
  if ReadyClass(n, false, c, k) then
    if route[n][c].root then
      if Admitted(n, ROOT, c, k) then
        sources := sources + 1;
      end;
    end;
  end;
  for p: port_t do
    if node[n].down[p].count > 0 then
      if Admitted(n, p, node[n].down[p].entry[0].cls, node[n].down[p].entry[0].index) then
        sources := sources + 1;
      end;
    end;
  end;
  return classes > 1 | sources > 1;
end;

procedure NodeCycle(var next: array [node_t] of node_rec_t; n: node_t; reverse: boolean);
var
  c: class_t;
  k: index_t;
  ready: boolean;
  chosen: boolean;
  s: source_t;
  head_class: class_t;
  head_index: index_t;
begin
  if node[n].eject > 0 then
    next[n].eject := next[n].eject - 1;
  end;

  ready := ReadyClass(n, reverse, c, k);

  -- up issue to the parent
  if ready & !route[n][c].root then
    alias peer: link[n][route[n][c].parent] do
      if UP_DEPTH - node[peer.node].up[peer.port].count > 0 then
        Issue(next[n], n, c, k);
        Push(next[peer.node].up[peer.port], c, k, UP_DEPTH);
      end;
    end;
  end;

  -- one down word through the broadcast stage
  chosen := false;
  if ready & route[n][c].root & !reverse then
    if Admitted(n, ROOT, c, k) then
      chosen := true;
      Issue(next[n], n, c, k);
      Broadcast(next, n, ROOT, c, k);
    end;
  end;
  for i: port_t do
    if reverse then
      s := PORTS - 1 - i;
    else
      s := i;
    end;
    if !chosen & node[n].down[s].count > 0 then
      head_class := node[n].down[s].entry[0].cls;
      head_index := node[n].down[s].entry[0].index;
      if Admitted(n, s, head_class, head_index) then
        chosen := true;
        Pop(next[n].down[s]);
        Broadcast(next, n, s, head_class, head_index);
      end;
    end;
  end;
  if !chosen & ready & route[n][c].root & reverse then
    if Admitted(n, ROOT, c, k) then
      Issue(next[n], n, c, k);
      Broadcast(next, n, ROOT, c, k);
    end;
  end;
end;

function Finished(): boolean;
begin
  for n: node_t do
    if node[n].issuing | node[n].eject > 0 then
      return false;
    end;
    for s: source_t do
      if node[n].up[s].count > 0 then
        return false;
      end;
      if program[n][s].sent < program[n][s].packets then
        return false;
      end;
    end;
    for p: port_t do
      if node[n].down[p].count > 0 then
        return false;
      end;
    end;
    for c: class_t do
      if node[n].delivered[c] != expected[n][c] then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate "scenario"
begin
  ClearTables();
  switch SCENARIO
  case 1:
    TreeClasses();
  case 2:
    Ring();
  case 3:
    Square();
  case 4:
    Order();
  end;
  undefine node;
  for n: node_t do
    for s: source_t do
      node[n].up[s].count := 0;
      node[n].owned[s] := false;
    end;
    for p: port_t do
      node[n].down[p].count := 0;
    end;
    node[n].eject := 0;
    node[n].issuing := false;
    node[n].eject_open := false;
    for c: class_t do
      node[n].delivered[c] := 0;
    end;
  end;
end;

-- Cores or a child outside the model deliver the next word of their program
ruleset n: node_t; s: source_t do
  rule "inject"
    program[n][s].sent < program[n][s].packets & node[n].up[s].count < UP_DEPTH
  ==>
  begin
    alias next_word: program[n][s] do
      Push(node[n].up[s], next_word.cls[next_word.sent], next_word.index, UP_DEPTH);
      if next_word.index = LENGTH then
        next_word.index := 0;
        next_word.sent := next_word.sent + 1;
      else
        next_word.index := next_word.index + 1;
      end;
    end;
  end;
end;

-- Where two classes or two down sources meet, the node may take either first
function OrderUsed(order: 0..15): boolean;
begin
  for n: node_t do
    if ((order >> n) & 1) = 1 & !Conflict(n) then
      return false;
    end;
  end;
  return true;
end;

-- Every node works from the state at the start of the cycle
procedure Cycle(var next: array [node_t] of node_rec_t; order: 0..15);
begin
  next := node;
  for n: node_t do
    NodeCycle(next, n, ((order >> n) & 1) = 1);
  end;
end;

-- A cycle that changes nothing is left out, so a deadlock is a state without rules
function Progress(order: 0..15): boolean;
var next: array [node_t] of node_rec_t;
begin
  Cycle(next, order);
  return next != node;
end;

ruleset order: 0..15 do
  rule "cycle"
    OrderUsed(order) & Progress(order)
  ==>
  var next: array [node_t] of node_rec_t;
  begin
    Cycle(next, order);
    node := next;
  end;
end;

rule "finished"
  Finished()
==>
begin
end;

liveness "every packet delivered"
  Finished();
