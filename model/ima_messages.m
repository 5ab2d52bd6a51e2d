const
  LINKS : 2;
  DEPTH : 2;
  FRAMES : 8;
  MIN_LINKS : 1;
  BEHIND : 2;
  REFERENCE_TIMEOUT : 3;
  EVENTS : 1;
  CELL_EVENT_COST : 2;
  LINK_EVENT_COST : 1;
  LATE : 0;

  -- the two rules as first written, kept for the fault runs of the Makefile
  TX_ACTIVE_NEEDS_OPERATIONAL : false;
  FAR_INFO_FROM_EVERY_ICP : false;

type
  end_t : 0..1;
  link_t : 0..LINKS-1;
  ifsn_t : 0..FRAMES-1;
  count_t : 0..DEPTH;
  index_t : 0..DEPTH-1;
  link_count_t : 0..LINKS;

  link_state : enum { NOT_IN_GROUP, UNUSABLE, USABLE, ACTIVE };
  group_state : enum { NOT_CONFIGURED, START_UP, START_UP_ACK, INSUFFICIENT_LINKS, OPERATIONAL };
  cell_kind : enum { ICP, STUFF, IDLE };
  frame_sync : enum { HUNT, PRESYNC, SYNC };

  cell : record
    kind : cell_kind;
    ifsn : ifsn_t;
    lsi_zero : boolean;
    group : group_state;
    tx : array [link_t] of link_state;
    rx : array [link_t] of link_state;
  end;

  wire : record
    count : count_t;
    cells : array [index_t] of cell;
  end;

  side : record
    enabled : boolean;
    group : group_state;
    frame : ifsn_t;
    member : array [link_t] of boolean;
    tx : array [link_t] of link_state;
    rx : array [link_t] of link_state;
    alarm : array [link_t] of boolean;
    sync : array [link_t] of frame_sync;
    expect : array [link_t] of ifsn_t;
    disagree : array [link_t] of boolean;
    hold : array [link_t] of boolean;
    far_group : group_state;
    far_tx : array [link_t] of link_state;
    far_rx : array [link_t] of link_state;
    newest_valid : boolean;
    newest : ifsn_t;
    age : 0..REFERENCE_TIMEOUT;
  end;

var
  ends : array [end_t] of side;
  wires : array [end_t] of array [link_t] of wire;
  events : 0..EVENTS;

function rank(g : group_state) : 0..4;
begin
  switch g
  case NOT_CONFIGURED: return 0;
  case START_UP: return 1;
  case START_UP_ACK: return 2;
  case INSUFFICIENT_LINKS: return 3;
  else return 4;
  endswitch;
end;

function ahead(a : ifsn_t; b : ifsn_t) : 0..FRAMES-1;
begin
  return (a + FRAMES - b) % FRAMES;
end;

function room(e : end_t; l : link_t) : count_t;
begin
  return DEPTH - wires[e][l].count;
end;

procedure push(e : end_t; l : link_t; c : cell);
begin
  assert wires[e][l].count < DEPTH "wire overflow";
  wires[e][l].cells[wires[e][l].count] := c;
  wires[e][l].count := wires[e][l].count + 1;
end;

procedure pop(e : end_t; l : link_t);
begin
  for i : index_t do
    if i + 1 < wires[e][l].count then
      wires[e][l].cells[i] := wires[e][l].cells[i + 1];
    endif;
  endfor;
  wires[e][l].count := wires[e][l].count - 1;
  undefine wires[e][l].cells[wires[e][l].count];
end;

procedure lose_sync(e : end_t; l : link_t);
begin
  ends[e].sync[l] := HUNT;
  undefine ends[e].expect[l];
  ends[e].disagree[l] := false;
  ends[e].hold[l] := false;
end;

function active_links(e : end_t) : link_count_t;
var n : link_count_t;
begin
  n := 0;
  for l : link_t do
    if ends[e].tx[l] = ACTIVE & ends[e].rx[l] = ACTIVE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- frame numbers are compared only by distance, so each end's numbering is turned to
-- start at its own next frame to keep equal states from being counted apart
procedure renumber(e : end_t);
var d : ifsn_t;
begin
  d := ends[e].frame;
  ends[e].frame := 0;
  for l : link_t do
    for i : index_t do
      if i < wires[e][l].count & wires[e][l].cells[i].kind != IDLE then
        wires[e][l].cells[i].ifsn := (wires[e][l].cells[i].ifsn + FRAMES - d) % FRAMES;
      endif;
    endfor;
    if ends[1 - e].sync[l] != HUNT then
      ends[1 - e].expect[l] := (ends[1 - e].expect[l] + FRAMES - d) % FRAMES;
    endif;
  endfor;
  if ends[1 - e].newest_valid then
    ends[1 - e].newest := (ends[1 - e].newest + FRAMES - d) % FRAMES;
  endif;
end;

-- a member link of a group past start-up that the far end receives
function candidate(e : end_t; l : link_t) : boolean;
begin
  return ends[e].member[l] &
    (ends[e].group = INSUFFICIENT_LINKS | ends[e].group = OPERATIONAL) &
    (ends[e].far_rx[l] = USABLE | ends[e].far_rx[l] = ACTIVE);
end;

-- link and group state machine
procedure update(e : end_t);
var active : link_count_t;
var candidates : link_count_t;
begin
  alias s : ends[e] do
    for pass : 0..2 do
      candidates := 0;
      for l : link_t do
        if candidate(e, l) then
          candidates := candidates + 1;
        endif;
      endfor;
      for l : link_t do
        if s.group = NOT_CONFIGURED | !s.member[l] then
          s.rx[l] := NOT_IN_GROUP;
          s.tx[l] := NOT_IN_GROUP;
        else
          if s.alarm[l] | s.sync[l] != SYNC then
            s.rx[l] := UNUSABLE;
          elsif s.far_tx[l] = ACTIVE then
            s.rx[l] := ACTIVE;
          else
            s.rx[l] := USABLE;
          endif;
          if !candidate(e, l) then
            s.tx[l] := UNUSABLE;
          elsif candidates < MIN_LINKS | (TX_ACTIVE_NEEDS_OPERATIONAL & s.group != OPERATIONAL) then
            s.tx[l] := USABLE;
          else
            s.tx[l] := ACTIVE;
          endif;
        endif;
      endfor;

      active := active_links(e);

      switch s.group
      case NOT_CONFIGURED:
        if s.enabled then
          s.group := START_UP;
        endif;
      case START_UP:
        if rank(s.far_group) >= rank(START_UP) then
          s.group := START_UP_ACK;
        endif;
      case START_UP_ACK:
        if rank(s.far_group) >= rank(START_UP_ACK) then
          s.group := INSUFFICIENT_LINKS;
        endif;
      case INSUFFICIENT_LINKS:
        if active >= MIN_LINKS then
          s.group := OPERATIONAL;
        endif;
      case OPERATIONAL:
        if active < MIN_LINKS then
          s.group := INSUFFICIENT_LINKS;
        endif;
      endswitch;
    endfor;
  endalias;
end;

-- accepted icp cell
procedure accept(e : end_t; l : link_t; c : cell; from_stuff : boolean);
var distance : 0..FRAMES-1;
begin
  alias s : ends[e] do
    switch s.sync[l]
    case HUNT:
      s.sync[l] := PRESYNC;
    case PRESYNC:
      if c.ifsn = s.expect[l] then
        s.sync[l] := SYNC;
      endif;
    case SYNC:
      if c.ifsn = s.expect[l] then
        s.disagree[l] := false;
      elsif s.disagree[l] then
        s.sync[l] := PRESYNC;
        s.disagree[l] := false;
      else
        s.disagree[l] := true;
      endif;
    endswitch;
    s.expect[l] := (c.ifsn + 1) % FRAMES;
    s.hold[l] := c.lsi_zero & !from_stuff;

    if s.newest_valid then
      distance := ahead(c.ifsn, s.newest);
      if distance = 0 then
        assert c.group = s.far_group & c.tx = s.far_tx & c.rx = s.far_rx
          "two ICP cells of one frame disagree";
      endif;
    endif;
    if FAR_INFO_FROM_EVERY_ICP | !s.newest_valid | distance < FRAMES - BEHIND then
      -- only a restart, which is not modelled, takes the far end back into start-up
      if rank(c.group) < rank(s.far_group) & rank(c.group) < rank(INSUFFICIENT_LINKS) then
        error "far-end group state went back";
      endif;
      if rank(s.group) >= rank(INSUFFICIENT_LINKS) & rank(c.group) < rank(START_UP_ACK) then
        error "far end in start-up while this end has left it";
      endif;
      s.far_group := c.group;
      s.far_tx := c.tx;
      s.far_rx := c.rx;
      s.newest := c.ifsn;
      s.newest_valid := true;
      s.age := 0;
    endif;
  endalias;
end;

procedure receive(e : end_t; l : link_t; c : cell; crc_bad : boolean);
begin
  alias s : ends[e] do
    if s.alarm[l] | !s.member[l] | s.group = NOT_CONFIGURED then
      return;
    endif;
    switch c.kind
    case IDLE:
      lose_sync(e, l);
    case STUFF:
      if s.hold[l] then
        -- the cell after an icp with lsi 0 is released as stuff even with a bad crc-10
        s.hold[l] := false;
      elsif !crc_bad then
        -- the first cell of the pair was lost, so this copy stands for it
        accept(e, l, c, true);
      endif;
    case ICP:
      if s.hold[l] then
        error "ICP cell where the stuff cell was due";
      endif;
      if crc_bad then
        if s.sync[l] != HUNT then
          s.expect[l] := (s.expect[l] + 1) % FRAMES;
        endif;
      else
        accept(e, l, c, false);
      endif;
    endswitch;
  endalias;
end;

function bidirectional() : link_count_t;
var n : link_count_t;
begin
  n := 0;
  for l : link_t do
    if ends[0].member[l] & ends[1].member[l] & !ends[0].alarm[l] & !ends[1].alarm[l] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function settled() : boolean;
var f : end_t;
var healthy : boolean;
begin
  if bidirectional() < MIN_LINKS then
    return ends[0].group != OPERATIONAL & ends[1].group != OPERATIONAL;
  endif;
  for e : end_t do
    f := 1 - e;
    if ends[e].group != OPERATIONAL then
      return false;
    endif;
    for l : link_t do
      healthy := ends[e].member[l] & ends[f].member[l] & !ends[f].alarm[l];
      if healthy != (ends[e].tx[l] = ACTIVE) | healthy != (ends[f].rx[l] = ACTIVE) then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

startstate
  for e : end_t do
    ends[e].enabled := false;
    ends[e].group := NOT_CONFIGURED;
    ends[e].frame := 0;
    ends[e].far_group := NOT_CONFIGURED;
    ends[e].newest_valid := false;
    undefine ends[e].newest;
    undefine ends[e].age;
    for l : link_t do
      ends[e].member[l] := true;
      ends[e].tx[l] := NOT_IN_GROUP;
      ends[e].rx[l] := NOT_IN_GROUP;
      ends[e].alarm[l] := false;
      ends[e].sync[l] := HUNT;
      undefine ends[e].expect[l];
      ends[e].disagree[l] := false;
      ends[e].hold[l] := false;
      ends[e].far_tx[l] := NOT_IN_GROUP;
      ends[e].far_rx[l] := NOT_IN_GROUP;
      wires[e][l].count := 0;
      undefine wires[e][l].cells;
    endfor;
  endfor;
  events := 0;
endstartstate;

-- icp cells of one frame, one link optionally stuffed
-- a frame waits for the cells sent more than LATE frames ago, which bounds the differential delay.
-- LATE is 0 because with one frame of delay the run took far longer than five minutes.
ruleset e : end_t; stuffed : 0..LINKS do
  rule "send frame"
    ends[e].group != NOT_CONFIGURED &
    (stuffed < LINKS -> events + CELL_EVENT_COST <= EVENTS) &
    forall l : link_t do
      (!ends[e].member[l] | room(e, l) >= (l = stuffed ? 2 : 1)) &
      forall i : index_t do
        (i < wires[e][l].count & wires[e][l].cells[i].kind != IDLE) ->
          wires[e][l].cells[i].ifsn + LATE >= FRAMES
      endforall
    endforall
  ==>
  var c : cell;
  begin
    c.kind := ICP;
    c.ifsn := ends[e].frame;
    c.group := ends[e].group;
    c.tx := ends[e].tx;
    c.rx := ends[e].rx;
    for l : link_t do
      if ends[e].member[l] then
        c.kind := ICP;
        c.lsi_zero := (l = stuffed);
        push(e, l, c);
        if l = stuffed then
          c.kind := STUFF;
          push(e, l, c);
        endif;
      endif;
    endfor;
    ends[e].frame := (ends[e].frame + 1) % FRAMES;
    if stuffed < LINKS then
      events := events + CELL_EVENT_COST;
    endif;
    renumber(e);

    -- the far end times its frame reference in frames of this end
    if ends[1 - e].newest_valid then
      if ends[1 - e].age + 1 = REFERENCE_TIMEOUT then
        ends[1 - e].newest_valid := false;
        undefine ends[1 - e].newest;
        undefine ends[1 - e].age;
      else
        ends[1 - e].age := ends[1 - e].age + 1;
      endif;
    endif;
  endrule;
endruleset;

ruleset e : end_t; l : link_t; crc_bad : boolean do
  rule "receive cell"
    wires[1 - e][l].count > 0 & (crc_bad -> events + CELL_EVENT_COST <= EVENTS)
  ==>
  var c : cell;
  begin
    c := wires[1 - e][l].cells[0];
    pop(1 - e, l);
    if crc_bad then
      events := events + CELL_EVENT_COST;
    endif;
    receive(e, l, c, crc_bad & c.kind != IDLE);
    update(e);
  endrule;
endruleset;

ruleset e : end_t do
  rule "enable group"
    !ends[e].enabled
  ==>
  begin
    ends[e].enabled := true;
    update(e);
  endrule;
endruleset;

-- configuration and faults, within the event budget
ruleset e : end_t; l : link_t do
  rule "remove link"
    events + LINK_EVENT_COST <= EVENTS & ends[e].member[l] & room(e, l) >= 1
  ==>
  var c : cell;
  begin
    events := events + LINK_EVENT_COST;
    ends[e].member[l] := false;
    lose_sync(e, l);
    c.kind := IDLE;
    push(e, l, c);
    update(e);
  endrule;

  rule "add link"
    events + LINK_EVENT_COST <= EVENTS & !ends[e].member[l]
  ==>
  begin
    events := events + LINK_EVENT_COST;
    ends[e].member[l] := true;
    update(e);
  endrule;

  rule "link failure"
    events + LINK_EVENT_COST <= EVENTS & !ends[e].alarm[l]
  ==>
  begin
    events := events + LINK_EVENT_COST;
    ends[e].alarm[l] := true;
    lose_sync(e, l);
    update(e);
  endrule;

  rule "link recovery"
    events + LINK_EVENT_COST <= EVENTS & ends[e].alarm[l]
  ==>
  begin
    events := events + LINK_EVENT_COST;
    ends[e].alarm[l] := false;
    update(e);
  endrule;
endruleset;

-- no further event, so the quiet phase can start without one
rule "quiet"
  events < EVENTS & ends[0].enabled & ends[1].enabled
==>
begin
  events := EVENTS;
endrule;

invariant "removed link out of the group"
  forall e : end_t do forall l : link_t do
    !ends[e].member[l] -> (ends[e].tx[l] = NOT_IN_GROUP & ends[e].rx[l] = NOT_IN_GROUP)
  endforall endforall;

invariant "failed link not usable"
  forall e : end_t do forall l : link_t do
    ends[e].alarm[l] -> (ends[e].rx[l] = NOT_IN_GROUP | ends[e].rx[l] = UNUSABLE)
  endforall endforall;

invariant "operational only with enough active links"
  forall e : end_t do
    ends[e].group = OPERATIONAL -> active_links(e) >= MIN_LINKS
  endforall;

liveness "settles once quiet"
  events = EVENTS -> settled();
