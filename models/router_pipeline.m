-- one rule is one clock edge, and a wormhole head may be routed back out of its
-- own input port, where it is discarded

const
  DEPTH: 2;
  PERS_DEPTH: 1;
  NODE_X: 1;
  NODE_Y: 1;

type
  input_t: 0..1;
  class_t: enum { WORM, PERS };
  port_t: 0..4;
  seq_t: 0..1;
  length_t: 1..2;
  count_t: 0..DEPTH;
  coord_t: 0..3;
  launch_t: enum { IDLE, LAUNCH_WORM, LAUNCH_PERS };
  config_t: enum { NO_WRITE, WRITE_ENABLE, ROUTE_ON_0, ROUTE_OFF_0,
                   ROUTE_ON_1, ROUTE_OFF_1 };
  fate_t: enum { PENDING, TO_E, DROPPED };

  flit_t: record
    src: input_t;
    seq: seq_t;
    tail: boolean;
    route: port_t;
  end;

  fifo_t: record
    count: count_t;
    slot: array [0..DEPTH-1] of flit_t;
  end;

  link_t: record
    valid: boolean;
    class: class_t;
    flit: flit_t;
  end;

  sender_t: record
    credit: array [class_t] of count_t;
    sent: array [class_t] of boolean;
    seq: array [class_t] of seq_t;
    dest_x: coord_t;
    dest_y: coord_t;
    length: length_t;
  end;

  input_unit_t: record
    fifo: array [class_t] of fifo_t;
    owed: array [class_t] of count_t;
    credit_out: array [class_t] of boolean;
    write_open: boolean;
    write_route: port_t;
    latched: boolean;
    pers_dropping: boolean;
    worm_dropping: boolean;
  end;

  checker_t: record
    open: boolean;
    src: input_t;
    next: seq_t;
  end;

var
  -- register file
  enable: boolean;
  route_en: array [input_t] of boolean;
  writes_left: 0..1;

  -- upstream nodes: credit counters and output registers
  sender: array [input_t] of sender_t;
  link: array [input_t] of link_t;

  -- input units
  unit: array [input_t] of input_unit_t;
  drop_priority: array [class_t] of input_t;

  -- output E
  out_reg: link_t;
  out_credit: array [class_t] of count_t;
  locked: boolean;
  owner: input_t;
  priority: input_t;

  -- downstream input
  down_count: array [class_t] of count_t;
  down_owed: array [class_t] of count_t;
  down_credit_out: array [class_t] of boolean;

  -- observers
  check: array [class_t] of checker_t;
  worm_fate: array [input_t] of fate_t;
  pers_fate: array [input_t] of fate_t;
  got: array [input_t] of array [class_t] of 0..2;

-- tables

function port_of(i: input_t): port_t;
begin
  if i = 0 then
    return 0;
  else
    return 3;
  end;
end;

-- X then Y: east 1 is +x, north 0 is +y, south 2, west 3, local 4
function xy_route(x: coord_t; y: coord_t): port_t;
begin
  if x > NODE_X then
    return 1;
  elsif x < NODE_X then
    return 3;
  elsif y > NODE_Y then
    return 0;
  elsif y < NODE_Y then
    return 2;
  else
    return 4;
  end;
end;

function depth(c: class_t): count_t;
begin
  if c = WORM then
    return DEPTH;
  else
    return PERS_DEPTH;
  end;
end;

function other(i: input_t): input_t;
begin
  return 1 - i;
end;

-- fifo with its head in slot 0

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

procedure push(var f: fifo_t; c: class_t; x: flit_t);
begin
  if f.count = depth(c) then
    error "FIFO written when full";
  end;
  f.slot[f.count] := x;
  f.count := f.count + 1;
end;

procedure observe(c: class_t; x: flit_t);
begin
  if x.seq = 0 then
    if check[c].open then
      error "packet start inside an open packet";
    end;
  else
    if !check[c].open then
      error "body flit with no open packet";
    end;
    if check[c].src != x.src then
      error "flits of two packets mixed on one link";
    end;
    if check[c].next != x.seq then
      error "flit out of order, lost or repeated";
    end;
  end;
  if x.tail then
    check[c].open := false;
    undefine check[c].src;
    undefine check[c].next;
  else
    check[c].open := true;
    check[c].src := x.src;
    check[c].next := x.seq + 1;
  end;
  if c = WORM & worm_fate[x.src] != TO_E then
    error "discarded packet reached the output";
  end;
  if c = PERS & pers_fate[x.src] != TO_E then
    error "discarded frame reached the output";
  end;
  got[x.src][c] := got[x.src][c] + 1;
end;

function drained(): boolean;
begin
  return enable & !out_reg.valid & !locked
    & (forall c: class_t do
         down_count[c] = 0 & down_owed[c] = 0 & !down_credit_out[c]
         & out_credit[c] = depth(c)
       end)
    & (forall i: input_t do
         !link[i].valid & !unit[i].write_open & !unit[i].latched
         & !unit[i].pers_dropping & !unit[i].worm_dropping
         & (forall c: class_t do
              sender[i].sent[c] & unit[i].fifo[c].count = 0
              & unit[i].owed[c] = 0 & !unit[i].credit_out[c]
            end)
       end);
end;

procedure clear_link(var l: link_t);
begin
  l.valid := false;
  undefine l.class;
  undefine l.flit;
end;

startstate
begin
  enable := false;
  writes_left := 1;
  clear_link(out_reg);
  locked := false;
  undefine owner;
  priority := 0;
  for c: class_t do
    drop_priority[c] := 0;
    out_credit[c] := 0;
    down_count[c] := 0;
    down_owed[c] := depth(c);
    down_credit_out[c] := false;
    check[c].open := false;
    undefine check[c].src;
    undefine check[c].next;
  end;
  for i: input_t do
    route_en[i] := false;
    clear_link(link[i]);
    sender[i].dest_x := NODE_X + 1;
    sender[i].dest_y := NODE_Y;
    sender[i].length := 2;
    worm_fate[i] := PENDING;
    pers_fate[i] := PENDING;
    unit[i].write_open := false;
    undefine unit[i].write_route;
    unit[i].latched := false;
    unit[i].pers_dropping := false;
    unit[i].worm_dropping := false;
    for c: class_t do
      sender[i].credit[c] := 0;
      sender[i].sent[c] := false;
      sender[i].seq[c] := 0;
      got[i][c] := 0;
      unit[i].fifo[c].count := 0;
      undefine unit[i].fifo[c].slot;
      unit[i].owed[c] := depth(c);
      unit[i].credit_out[c] := false;
    end;
  end;
end;

ruleset launch0: launch_t; launch1: launch_t; config: config_t do
rule "clock edge"
  (forall i: input_t do
     (i = 0 & launch0 = LAUNCH_WORM | i = 1 & launch1 = LAUNCH_WORM) ->
       sender[i].credit[WORM] > 0 & !sender[i].sent[WORM]
   end)
  & (forall i: input_t do
       (i = 0 & launch0 = LAUNCH_PERS | i = 1 & launch1 = LAUNCH_PERS) ->
         sender[i].credit[PERS] > 0 & !sender[i].sent[PERS]
     end)
  & (config = WRITE_ENABLE -> !enable)
  & (config != NO_WRITE & config != WRITE_ENABLE -> writes_left > 0)
==>
var
  latched_now: array [input_t] of boolean;
  pers_front: array [input_t] of boolean;
  pers_start: array [input_t] of boolean;
  pers_leave: array [input_t] of boolean;
  pers_drop_request: array [input_t] of boolean;
  worm_drop_request: array [input_t] of boolean;
  worm_offer: array [input_t] of boolean;
  drop_grant: array [class_t] of array [input_t] of boolean;
  dequeue: array [input_t] of array [class_t] of boolean;
  grant_pers: 0..2;
  grant_worm: 0..2;
  launch: launch_t;
  send: link_t;
  x: flit_t;
  take: boolean;
  credit_now: boolean;
  requests: 0..2;
begin
  -- class select and discard requests
  for i: input_t do
    latched_now[i] := unit[i].latched;
    pers_front[i] := unit[i].fifo[PERS].count > 0;
    pers_start[i] := pers_front[i] & !unit[i].latched & !unit[i].pers_dropping;
    pers_leave[i] := pers_front[i] & enable & !unit[i].pers_dropping
                     & (unit[i].latched | route_en[i])
                     & out_credit[PERS] > 0;
    pers_drop_request[i] := pers_start[i] & !route_en[i];
    worm_drop_request[i] := unit[i].fifo[WORM].count > 0
                            & !unit[i].worm_dropping
                            & unit[i].fifo[WORM].slot[0].route = port_of(i);
    worm_offer[i] := unit[i].fifo[WORM].count > 0 & enable & !pers_leave[i]
                     & unit[i].fifo[WORM].slot[0].route = 1;
    if unit[i].worm_dropping & unit[i].fifo[WORM].count > 0
       & unit[i].fifo[WORM].slot[0].route != port_of(i) then
      error "discarded packet mixed with another";
    end;
  end;

  -- one discard start per class and cycle
  for i: input_t do
    drop_grant[PERS][i] := pers_drop_request[i]
      & (drop_priority[PERS] = i | !pers_drop_request[other(i)]);
    drop_grant[WORM][i] := worm_drop_request[i]
      & (drop_priority[WORM] = i | !worm_drop_request[other(i)]);
  end;
  for c: class_t do
    for i: input_t do
      if drop_grant[c][i] then
        drop_priority[c] := other(i);
      end;
    end;
  end;

  -- output arbitration
  requests := 0;
  grant_pers := 2;
  for i: input_t do
    if pers_leave[i] then
      requests := requests + 1;
      grant_pers := i;
    end;
  end;
  if requests > 1 then
    error "two persistent flits contend for one output";
  end;
  grant_worm := 2;
  if grant_pers = 2 & enable & out_credit[WORM] > 0 then
    if locked then
      if worm_offer[owner] then
        grant_worm := owner;
      end;
    elsif worm_offer[priority] then
      grant_worm := priority;
    elsif worm_offer[other(priority)] then
      grant_worm := other(priority);
    end;
  end;

  -- crossbar into the output register, lock, latch and discard state
  clear_link(send);
  for i: input_t do
    dequeue[i][PERS] := grant_pers = i | drop_grant[PERS][i]
                    | (pers_front[i] & unit[i].pers_dropping);
    dequeue[i][WORM] := grant_worm = i | drop_grant[WORM][i]
                    | (unit[i].fifo[WORM].count > 0 & unit[i].worm_dropping);
  end;
  for i: input_t do
    if dequeue[i][PERS] then
      x := unit[i].fifo[PERS].slot[0];
      if pers_start[i] & x.seq != 0 then
        error "frame without a head";
      end;
      if grant_pers = i then
        send.valid := true;
        send.class := PERS;
        send.flit := x;
        if pers_start[i] then
          pers_fate[i] := TO_E;
        end;
        unit[i].latched := !x.tail;
      else
        if pers_start[i] then
          pers_fate[i] := DROPPED;
        end;
        unit[i].pers_dropping := !x.tail;
      end;
      pop(unit[i].fifo[PERS]);
    end;
    if dequeue[i][WORM] then
      x := unit[i].fifo[WORM].slot[0];
      if grant_worm = i then
        if !locked & x.seq != 0 then
          error "packet without a head";
        end;
        send.valid := true;
        send.class := WORM;
        send.flit := x;
        if !locked then
          priority := other(i);
        end;
        locked := !x.tail;
        if locked then
          owner := i;
        else
          undefine owner;
        end;
      else
        unit[i].worm_dropping := !x.tail;
      end;
      pop(unit[i].fifo[WORM]);
    end;
  end;

  -- downstream captures the output register and frees the entry next cycle
  if out_reg.valid then
    if down_count[out_reg.class] = depth(out_reg.class) then
      error "flit sent to a full downstream FIFO";
    end;
    down_count[out_reg.class] := down_count[out_reg.class] + 1;
    observe(out_reg.class, out_reg.flit);
  end;
  for c: class_t do
    take := down_count[c] > 0;
    if take then
      down_count[c] := down_count[c] - 1;
    end;
    credit_now := take | down_owed[c] > 0;
    if take & !credit_now then
      down_owed[c] := down_owed[c] + 1;
    elsif !take & credit_now then
      down_owed[c] := down_owed[c] - 1;
    end;

    -- output counter takes the returned credit directly
    if send.valid & send.class = c then
      if out_credit[c] = 0 then
        error "flit sent without a credit";
      end;
      out_credit[c] := out_credit[c] - 1;
    end;
    if down_credit_out[c] then
      if out_credit[c] = depth(c) then
        error "credit beyond the FIFO depth";
      end;
      out_credit[c] := out_credit[c] + 1;
    end;
    down_credit_out[c] := credit_now;
  end;
  out_reg := send;

  -- credit return of the input units, once enabled
  for i: input_t do
    for c: class_t do
      credit_now := enable & (dequeue[i][c] | unit[i].owed[c] > 0);
      if dequeue[i][c] & !credit_now then
        unit[i].owed[c] := unit[i].owed[c] + 1;
      elsif !dequeue[i][c] & credit_now then
        unit[i].owed[c] := unit[i].owed[c] - 1;
      end;
      if unit[i].credit_out[c] then
        if sender[i].credit[c] = depth(c) then
          error "credit beyond the FIFO depth";
        end;
        sender[i].credit[c] := sender[i].credit[c] + 1;
      end;
      unit[i].credit_out[c] := credit_now;
    end;
  end;

  -- fifo write, with the route of a wormhole head computed on the way in
  for i: input_t do
    if link[i].valid then
      x := link[i].flit;
      if link[i].class = WORM then
        if !unit[i].write_open then
          unit[i].write_route := x.route;
        end;
        x.route := unit[i].write_route;
        unit[i].write_open := !x.tail;
        if !unit[i].write_open then
          undefine unit[i].write_route;
        end;
      end;
      push(unit[i].fifo[link[i].class], link[i].class, x);
    end;
  end;

  -- upstream launches
  for i: input_t do
    if i = 0 then
      launch := launch0;
    else
      launch := launch1;
    end;
    clear_link(link[i]);
    if launch != IDLE then
      if launch = LAUNCH_WORM then
        link[i].class := WORM;
      else
        link[i].class := PERS;
      end;
      alias s: sender[i]; c: link[i].class do
        x.src := i;
        x.seq := s.seq[c];
        if c = WORM then
          x.tail := s.seq[c] = 1;
          if s.seq[c] = 0 then
            x.route := xy_route(s.dest_x, s.dest_y);
            if x.route = port_of(i) then
              worm_fate[i] := DROPPED;
            else
              worm_fate[i] := TO_E;
            end;
          else
            undefine x.route;
          end;
        else
          x.tail := s.seq[c] + 1 = s.length;
          undefine x.route;
        end;
        s.credit[c] := s.credit[c] - 1;
        if x.tail then
          s.sent[c] := true;
          s.seq[c] := 0;
        else
          s.seq[c] := s.seq[c] + 1;
        end;
      end;
      link[i].valid := true;
      link[i].flit := x;
    end;
  end;

  -- register file write, checked against this cycle's state
  if config != NO_WRITE & config != WRITE_ENABLE then
    writes_left := 0;
  end;
  switch config
  case WRITE_ENABLE:
    enable := true;
  case ROUTE_ON_0:
    if !route_en[1] & !latched_now[1] then
      route_en[0] := true;
    end;
  case ROUTE_ON_1:
    if !route_en[0] & !latched_now[0] then
      route_en[1] := true;
    end;
  case ROUTE_OFF_0:
    route_en[0] := false;
  case ROUTE_OFF_1:
    route_en[1] := false;
  end;
end;
end;

ruleset far0: boolean; far1: boolean; length0: length_t; length1: length_t do
rule "start next round"
  drained()
==>
begin
  writes_left := 1;
  for j: input_t do
    worm_fate[j] := PENDING;
    pers_fate[j] := PENDING;
    for c: class_t do
      sender[j].sent[c] := false;
      got[j][c] := 0;
    end;
  end;

  -- each packet goes east or back out of its own input port
  sender[0].dest_x := NODE_X;
  sender[0].dest_y := NODE_Y + 1;
  if far0 then
    sender[0].dest_x := NODE_X + 1;
    sender[0].dest_y := NODE_Y;
  end;
  sender[1].dest_x := NODE_X - 1;
  sender[1].dest_y := NODE_Y;
  if far1 then
    sender[1].dest_x := NODE_X + 1;
  end;
  sender[0].length := length0;
  sender[1].length := length1;
end;
end;

invariant "credits conserved on the input links"
  forall i: input_t do forall c: class_t do
    sender[i].credit[c] + unit[i].owed[c] + unit[i].fifo[c].count
      + (unit[i].credit_out[c] ? 1 : 0)
      + (link[i].valid & link[i].class = c ? 1 : 0) = depth(c)
  end end;

invariant "credits conserved on the output link"
  forall c: class_t do
    out_credit[c] + down_owed[c] + down_count[c]
      + (down_credit_out[c] ? 1 : 0)
      + (out_reg.valid & out_reg.class = c ? 1 : 0) = depth(c)
  end;

invariant "at most one enabled route per output"
  !(route_en[0] & route_en[1]);

invariant "latched output named by no other input"
  forall i: input_t do
    unit[i].latched -> !route_en[other(i)] & !unit[other(i)].latched
  end;

invariant "every packet delivered whole or dropped whole"
  drained() ->
    forall i: input_t do
      (worm_fate[i] = TO_E & got[i][WORM] = 2
       | worm_fate[i] = DROPPED & got[i][WORM] = 0)
      & (pers_fate[i] = TO_E & got[i][PERS] = sender[i].length
         | pers_fate[i] = DROPPED & got[i][PERS] = 0)
    end;
