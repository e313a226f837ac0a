-- output X takes persistent frames only and always has room, and rules fire one
-- at a time, so cycle timing is left to the pipeline model

const
  DEPTH: 1;
  WORM_PACKETS: 1;
  PERS_FRAMES: 1;

type
  input_t: 0..1;
  class_t: enum { WORM, PERS };
  out_t: enum { OUT_O, OUT_X };
  packet_t: 0..0;
  seq_t: 0..1;
  length_t: 1..2;
  count_t: 0..DEPTH;
  fate_t: enum { PENDING, TO_O, TO_X, DROPPED };

  flit_t: record
    src: input_t;
    packet: packet_t;
    seq: seq_t;
    tail: boolean;
  end;

  fifo_t: record
    count: count_t;
    slot: array [0..DEPTH-1] of flit_t;
  end;

  sender_t: record
    credit: array [class_t] of count_t;
    sent: array [class_t] of 0..1;
    seq: array [class_t] of seq_t;
    length: length_t;
  end;

  input_unit_t: record
    fifo: array [class_t] of fifo_t;
    owed: array [class_t] of count_t;
    latched: boolean;
    latched_out: out_t;
    dropping: boolean;
  end;

  checker_t: record
    open: boolean;
    src: input_t;
    packet: packet_t;
    next: seq_t;
  end;

var
  -- register file
  enable: boolean;
  route_en: array [input_t] of boolean;
  route_out: array [input_t] of out_t;

  -- upstream senders
  sender: array [input_t] of sender_t;

  -- router under check
  unit: array [input_t] of input_unit_t;
  out_credit: array [class_t] of count_t;
  locked: boolean;
  owner: input_t;
  priority: input_t;

  -- downstream input behind output O
  down_enable: boolean;
  down_count: array [class_t] of count_t;
  down_owed: array [class_t] of count_t;

  -- observers
  check_o: array [class_t] of checker_t;
  check_x: checker_t;
  fate: array [input_t] of array [packet_t] of fate_t;
  frame_length: array [input_t] of array [packet_t] of length_t;
  got_worm: array [input_t] of 0..2;
  got_pers: array [input_t] of array [packet_t] of 0..2;

function packets(c: class_t): 0..1;
begin
  if c = WORM then
    return WORM_PACKETS;
  else
    return PERS_FRAMES;
  end;
end;

function other(i: input_t): input_t;
begin
  return 1 - i;
end;

-- fifo functions

procedure push(var f: fifo_t; x: flit_t);
begin
  if f.count = DEPTH then
    error "flit arrived at a full FIFO";
  end;
  f.slot[f.count] := x;
  f.count := f.count + 1;
end;

procedure pop(var f: fifo_t);
begin
  for k: 0..DEPTH-1 do
    if k + 1 < f.count then
      f.slot[k] := f.slot[k+1];
    else
      undefine f.slot[k];
    end;
  end;
  f.count := f.count - 1;
end;

-- persistent head of input i can leave by output o
function pers_ready(i: input_t; o: out_t): boolean;
begin
  if !enable | unit[i].fifo[PERS].count = 0 | unit[i].dropping then
    return false;
  end;
  if o = OUT_O & out_credit[PERS] = 0 then
    return false;
  end;
  if unit[i].latched then
    return unit[i].latched_out = o;
  end;
  return route_en[i] & route_out[i] = o;
end;

function pers_offered(i: input_t): boolean;
begin
  return pers_ready(i, OUT_O) | pers_ready(i, OUT_X);
end;

-- wormhole head of input i is offered to O (all wormhole traffic goes there)
function worm_offered(i: input_t): boolean;
begin
  return enable & unit[i].fifo[WORM].count > 0 & !pers_offered(i);
end;

-- 0 or 1 wins the wormhole arbitration at O, 2 means no winner
function worm_winner(): 0..2;
begin
  if out_credit[WORM] = 0 then
    return 2;
  end;
  if locked then
    if worm_offered(owner) then
      return owner;
    end;
    return 2;
  end;
  if worm_offered(priority) then
    return priority;
  end;
  if worm_offered(other(priority)) then
    return other(priority);
  end;
  return 2;
end;

-- checks at the receiving end

procedure observe(var c: checker_t; x: flit_t);
begin
  if x.seq = 0 then
    if c.open then
      error "packet start inside an open packet";
    end;
  else
    if !c.open then
      error "body flit with no open packet";
    end;
    if c.src != x.src | c.packet != x.packet then
      error "flits of two packets mixed on one link";
    end;
    if c.next != x.seq then
      error "flit out of order, lost or repeated";
    end;
  end;
  if x.tail then
    c.open := false;
    undefine c.src;
    undefine c.packet;
    undefine c.next;
  else
    c.open := true;
    c.src := x.src;
    c.packet := x.packet;
    c.next := x.seq + 1;
  end;
end;

procedure deliver_o(c: class_t; x: flit_t);
begin
  if !down_enable then
    error "flit sent before the downstream returned credits";
  end;
  if down_count[c] = DEPTH then
    error "flit sent to a full downstream FIFO";
  end;
  down_count[c] := down_count[c] + 1;
  observe(check_o[c], x);
  if c = WORM then
    got_worm[x.src] := got_worm[x.src] + 1;
  else
    if fate[x.src][x.packet] != TO_O then
      error "frame split between outputs";
    end;
    got_pers[x.src][x.packet] := got_pers[x.src][x.packet] + 1;
  end;
end;

procedure deliver_x(x: flit_t);
begin
  observe(check_x, x);
  if fate[x.src][x.packet] != TO_X then
    error "frame split between outputs";
  end;
  got_pers[x.src][x.packet] := got_pers[x.src][x.packet] + 1;
end;

-- input i sends its persistent head by output o
procedure send_pers(i: input_t; o: out_t);
var
  x: flit_t;
begin
  x := unit[i].fifo[PERS].slot[0];
  pop(unit[i].fifo[PERS]);
  unit[i].owed[PERS] := unit[i].owed[PERS] + 1;
  if !unit[i].latched then
    if x.seq != 0 then
      error "frame without a head";
    end;
    if o = OUT_O then
      fate[i][x.packet] := TO_O;
    else
      fate[i][x.packet] := TO_X;
    end;
  end;
  if x.tail then
    unit[i].latched := false;
    undefine unit[i].latched_out;
  else
    unit[i].latched := true;
    unit[i].latched_out := o;
  end;
  if o = OUT_O then
    out_credit[PERS] := out_credit[PERS] - 1;
    deliver_o(PERS, x);
  else
    deliver_x(x);
  end;
end;

function route_write_allowed(i: input_t; o: out_t): boolean;
var
  j: input_t;
begin
  j := other(i);
  if route_en[j] & route_out[j] = o then
    return false;
  end;
  if unit[j].latched & unit[j].latched_out = o then
    return false;
  end;
  return true;
end;

function drained(): boolean;
begin
  return enable & down_enable & !locked
    & (forall c: class_t do
         down_count[c] = 0 & down_owed[c] = 0
       end)
    & (forall i: input_t do
         !unit[i].latched & !unit[i].dropping
         & (forall c: class_t do
              sender[i].sent[c] = packets(c) & unit[i].fifo[c].count = 0
              & unit[i].owed[c] = 0
            end)
       end);
end;

startstate
begin
  enable := false;
  locked := false;
  undefine owner;
  priority := 0;
  down_enable := false;
  for c: class_t do
    out_credit[c] := 0;
    down_count[c] := 0;
    down_owed[c] := DEPTH;
    check_o[c].open := false;
    undefine check_o[c].src;
    undefine check_o[c].packet;
    undefine check_o[c].next;
  end;
  check_x.open := false;
  undefine check_x.src;
  undefine check_x.packet;
  undefine check_x.next;
  for i: input_t do
    route_en[i] := false;
    undefine route_out[i];
    undefine sender[i].length;
    unit[i].latched := false;
    undefine unit[i].latched_out;
    unit[i].dropping := false;
    got_worm[i] := 0;
    for k: packet_t do
      fate[i][k] := PENDING;
      undefine frame_length[i][k];
      got_pers[i][k] := 0;
    end;
    for c: class_t do
      sender[i].credit[c] := 0;
      sender[i].sent[c] := 0;
      sender[i].seq[c] := 0;
      unit[i].fifo[c].count := 0;
      undefine unit[i].fifo[c].slot;
      unit[i].owed[c] := DEPTH;
    end;
  end;
end;

-- register file

rule "enable router"
  !enable
==>
begin
  enable := true;
end;

ruleset i: input_t; o: out_t do
  rule "route write with EN=1"
    !(route_en[i] & route_out[i] = o) & route_write_allowed(i, o)
  ==>
  begin
    route_en[i] := true;
    route_out[i] := o;
  end;
end;

ruleset i: input_t do
  rule "route write with EN=0"
    route_en[i]
  ==>
  begin
    route_en[i] := false;
    undefine route_out[i];
  end;
end;

-- upstream senders

ruleset i: input_t do
  rule "send wormhole flit"
    sender[i].credit[WORM] > 0 & sender[i].sent[WORM] < WORM_PACKETS
  ==>
  var
    x: flit_t;
  begin
    x.src := i;
    x.packet := sender[i].sent[WORM];
    x.seq := sender[i].seq[WORM];
    x.tail := sender[i].seq[WORM] = 1;
    sender[i].credit[WORM] := sender[i].credit[WORM] - 1;
    if x.tail then
      sender[i].sent[WORM] := sender[i].sent[WORM] + 1;
      sender[i].seq[WORM] := 0;
    else
      sender[i].seq[WORM] := 1;
    end;
    push(unit[i].fifo[WORM], x);
  end;
end;

ruleset i: input_t; n: length_t do
  rule "send persistent frame head"
    sender[i].credit[PERS] > 0 & sender[i].sent[PERS] < PERS_FRAMES
    & sender[i].seq[PERS] = 0
  ==>
  var
    x: flit_t;
  begin
    x.src := i;
    x.packet := sender[i].sent[PERS];
    x.seq := 0;
    x.tail := n = 1;
    frame_length[i][x.packet] := n;
    sender[i].credit[PERS] := sender[i].credit[PERS] - 1;
    if x.tail then
      sender[i].sent[PERS] := sender[i].sent[PERS] + 1;
    else
      sender[i].seq[PERS] := 1;
      sender[i].length := n;
    end;
    push(unit[i].fifo[PERS], x);
  end;
end;

ruleset i: input_t do
  rule "send persistent frame body"
    sender[i].credit[PERS] > 0 & sender[i].seq[PERS] != 0
  ==>
  var
    x: flit_t;
  begin
    x.src := i;
    x.packet := sender[i].sent[PERS];
    x.seq := sender[i].seq[PERS];
    x.tail := sender[i].seq[PERS] + 1 = sender[i].length;
    sender[i].credit[PERS] := sender[i].credit[PERS] - 1;
    if x.tail then
      sender[i].sent[PERS] := sender[i].sent[PERS] + 1;
      sender[i].seq[PERS] := 0;
      undefine sender[i].length;
    else
      sender[i].seq[PERS] := sender[i].seq[PERS] + 1;
    end;
    push(unit[i].fifo[PERS], x);
  end;
end;

-- credit return to the senders

ruleset i: input_t; c: class_t do
  rule "input returns a credit"
    enable & unit[i].owed[c] > 0
  ==>
  begin
    unit[i].owed[c] := unit[i].owed[c] - 1;
    if sender[i].credit[c] = DEPTH then
      error "credit beyond the FIFO depth";
    end;
    sender[i].credit[c] := sender[i].credit[c] + 1;
  end;
end;

-- persistent frame meeting a disabled route

ruleset i: input_t do
  rule "discard persistent flit"
    unit[i].fifo[PERS].count > 0 & !unit[i].latched
    & (unit[i].dropping | !route_en[i])
  ==>
  var
    x: flit_t;
  begin
    x := unit[i].fifo[PERS].slot[0];
    if !unit[i].dropping then
      if x.seq != 0 then
        error "frame without a head";
      end;
      fate[i][x.packet] := DROPPED;
    end;
    pop(unit[i].fifo[PERS]);
    unit[i].owed[PERS] := unit[i].owed[PERS] + 1;
    unit[i].dropping := !x.tail;
  end;
end;

-- output O: persistent first, then the locked input, then round robin

rule "output O sends"
  pers_ready(0, OUT_O) | pers_ready(1, OUT_O) | worm_winner() != 2
==>
var
  w: 0..2;
  x: flit_t;
begin
  if pers_ready(0, OUT_O) & pers_ready(1, OUT_O) then
    error "two persistent flits contend for one output";
  end;
  if pers_ready(0, OUT_O) then
    send_pers(0, OUT_O);
  elsif pers_ready(1, OUT_O) then
    send_pers(1, OUT_O);
  else
    w := worm_winner();
    x := unit[w].fifo[WORM].slot[0];
    if !locked & x.seq != 0 then
      error "packet without a head";
    end;
    pop(unit[w].fifo[WORM]);
    unit[w].owed[WORM] := unit[w].owed[WORM] + 1;
    out_credit[WORM] := out_credit[WORM] - 1;
    if x.tail then
      locked := false;
      undefine owner;
    else
      if !locked then
        priority := other(w);
      end;
      locked := true;
      owner := w;
    end;
    deliver_o(WORM, x);
  end;
end;

rule "output X sends"
  pers_ready(0, OUT_X) | pers_ready(1, OUT_X)
==>
begin
  if pers_ready(0, OUT_X) & pers_ready(1, OUT_X) then
    error "two persistent flits contend for one output";
  end;
  if pers_ready(0, OUT_X) then
    send_pers(0, OUT_X);
  else
    send_pers(1, OUT_X);
  end;
end;

-- downstream node

rule "enable downstream"
  !down_enable
==>
begin
  down_enable := true;
end;

ruleset c: class_t do
  rule "downstream dequeues"
    down_count[c] > 0
  ==>
  begin
    down_count[c] := down_count[c] - 1;
    down_owed[c] := down_owed[c] + 1;
  end;

  rule "downstream returns a credit"
    down_enable & down_owed[c] > 0
  ==>
  begin
    down_owed[c] := down_owed[c] - 1;
    if out_credit[c] = DEPTH then
      error "credit beyond the FIFO depth";
    end;
    out_credit[c] := out_credit[c] + 1;
  end;
end;

-- next round of traffic, with routes, lock pointer and enables kept

rule "start next round"
  drained()
==>
begin
  for i: input_t do
    got_worm[i] := 0;
    for k: packet_t do
      fate[i][k] := PENDING;
      undefine frame_length[i][k];
      got_pers[i][k] := 0;
    end;
    for c: class_t do
      sender[i].sent[c] := 0;
    end;
  end;
end;

invariant "credits conserved on the input links"
  forall i: input_t do forall c: class_t do
    sender[i].credit[c] + unit[i].owed[c]
      + unit[i].fifo[c].count = DEPTH
  end end;

invariant "credits conserved on the output link"
  forall c: class_t do
    out_credit[c] + down_owed[c] + down_count[c] = DEPTH
  end;

invariant "at most one enabled route per output"
  forall o: out_t do
    !(route_en[0] & route_out[0] = o & route_en[1] & route_out[1] = o)
  end;

invariant "latched output named by no other input"
  forall i: input_t do
    unit[i].latched ->
      !(route_en[other(i)] & route_out[other(i)] = unit[i].latched_out)
      & !(unit[other(i)].latched
          & unit[other(i)].latched_out = unit[i].latched_out)
  end;

invariant "every packet delivered whole or dropped whole"
  drained() ->
    forall i: input_t do
      got_worm[i] = 2
      & forall k: packet_t do
          (fate[i][k] = DROPPED & got_pers[i][k] = 0)
          | ((fate[i][k] = TO_O | fate[i][k] = TO_X)
             & got_pers[i][k] = frame_length[i][k])
        end
    end;

liveness "traffic drains"
  drained();
