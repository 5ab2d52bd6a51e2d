const
  LINKS : 2;
  SLOTS : 3;
  WORDS : 2;
  FRAME : 4;
  FRAMES : 2;
  POSITIONS : 8;
  LEAD : 1;
  LAG : 3;
  WATCHDOG : 2;
  ABORTS : 1;
  STUFFS : 0;
  SET_CHANGES : 1;

  -- the rules as first written, kept for the fault runs of the Makefile
  OVERWRITTEN_AT : SLOTS - 1;
  TABLE : 2;
  SKIP_NEEDS_LEAD : true;
  DEPTH_SINCE_SYNC : true;

type
  link_t : 0..LINKS-1;
  slot_t : 0..SLOTS-1;
  word_t : 0..WORDS-1;
  pos_t : 0..POSITIONS-1;
  frame_t : 0..FRAMES-1;
  table_t : 0..TABLE-1;

  cell_kind : enum { USER, FILLER, ICP, STUFF };
  link_set : array [link_t] of boolean;
  writer_action : enum { NOTHING, START_USER, START_OTHER, START_STUFF, NEXT_WORD, ABORT };
  announce_t : 2..3;
  merge_phase : enum { DECIDE, WAIT_TAG, WAIT_WORD, WAIT_DATA };

  -- word 0 holds the tag and the type; the identity is bookkeeping of the model
  memory_word : record
    tag_valid : boolean;
    tag : pos_t;
    kind : cell_kind;
    owner_kind : cell_kind;
    owner_pos : pos_t;
  end;

  write_port : record
    valid : boolean;
    slot : slot_t;
    word : word_t;
    data : memory_word;
  end;

  read_stage : record
    valid : boolean;
    tag : pos_t;
    link : link_t;
    slot : slot_t;
    word : word_t;
    data : memory_word;
  end;

  link_rec : record
    far_pos : pos_t;
    kind : cell_kind;
    icp_links : link_set;
    stuff_due : boolean;
    slot : slot_t;
    words : word_t;
    pos : pos_t;
    pos_valid : boolean;
    depth : 0..SLOTS-1;
    hold : boolean;
    abort : boolean;
    rx_ok : boolean;
    pins : write_port;
    memory : array [slot_t] of array [word_t] of memory_word;
  end;

  table_entry : record
    valid : boolean;
    frame : frame_t;
    links : link_set;
  end;

var
  links : array [link_t] of link_rec;
  aborts : 0..ABORTS;
  stuffs : 0..STUFFS;
  set_changes : 0..SET_CHANGES;

  -- merge cursor and tables
  cursor_valid : boolean;
  cursor : pos_t;
  cursor_link : link_t;
  phase : merge_phase;
  cell_slot : slot_t;
  cell_word : word_t;
  cell_complete : boolean;
  owner_kind : cell_kind;
  owner_pos : pos_t;
  watch : 0..WATCHDOG;
  current_links : link_set;
  announced : array [table_t] of table_entry;

  -- read pipeline
  request : read_stage;
  macro_out : read_stage;
  bank_out : read_stage;

  -- receive cell buffer side
  delivered_valid : boolean;
  delivered_pos : pos_t;
  delivered_link : link_t;
  delivered_age : 0..2;

function frame_of(p : pos_t) : frame_t;
begin
  return p / FRAME;
end;

function ahead(a : pos_t; b : pos_t) : pos_t;
begin
  return (a + POSITIONS - b) % POSITIONS;
end;

function icp_offset(l : link_t) : 0..FRAME-1;
begin
  return l * (FRAME / LINKS);
end;

procedure advance();
begin
  if cursor_link = LINKS - 1 then
    cursor_link := 0;
    cursor := (cursor + 1) % POSITIONS;
    if delivered_valid & delivered_age < 2 then
      delivered_age := delivered_age + 1;
      if delivered_age = 2 then
        undefine delivered_pos;
        undefine delivered_link;
      endif;
    endif;
  else
    cursor_link := cursor_link + 1;
  endif;
  phase := DECIDE;
  watch := 0;
  undefine cell_slot;
  undefine cell_word;
  undefine cell_complete;
  undefine owner_kind;
  undefine owner_pos;
end;

-- ghost check of order: user cells leave in (position, link) order of the far end
procedure deliver(l : link_t);
begin
  if delivered_valid & delivered_age = 1 then
    assert owner_pos = (delivered_pos + 1) % POSITIONS "user cells out of order";
  elsif delivered_valid & delivered_age = 0 then
    assert owner_pos = delivered_pos & l > delivered_link "user cells out of order";
  endif;
  delivered_valid := true;
  delivered_pos := owner_pos;
  delivered_link := l;
  delivered_age := 0;
end;

-- a link that has written position p or later
function leads(state : array [link_t] of link_rec; p : pos_t) : boolean;
begin
  return exists k : link_t do
    state[k].rx_ok & state[k].pos_valid & ahead(state[k].pos, p) < POSITIONS / 2 &
    (state[k].pos != p | state[k].words > 0)
  endexists;
end;

startstate
  for l : link_t do
    links[l].far_pos := 0;
    undefine links[l].kind;
    undefine links[l].icp_links;
    links[l].stuff_due := false;
    links[l].slot := 0;
    links[l].words := 0;
    undefine links[l].pos;
    links[l].pos_valid := false;
    links[l].depth := 0;
    links[l].hold := false;
    links[l].abort := false;
    links[l].rx_ok := false;
    links[l].pins.valid := false;
    undefine links[l].pins.slot;
    undefine links[l].pins.word;
    undefine links[l].pins.data;
    undefine links[l].memory;
  endfor;
  aborts := 0;
  stuffs := 0;
  set_changes := 0;
  for l : link_t do
    current_links[l] := true;
  endfor;
  cursor_valid := false;
  undefine cursor;
  cursor_link := 0;
  phase := DECIDE;
  watch := 0;
  for t : table_t do
    announced[t].valid := false;
    undefine announced[t].frame;
    undefine announced[t].links;
  endfor;
  delivered_valid := false;
  undefine delivered_pos;
  undefine delivered_link;
  undefine delivered_age;
  undefine cell_slot;
  undefine cell_word;
  undefine cell_complete;
  undefine owner_kind;
  undefine owner_pos;
  undefine request;
  request.valid := false;
  undefine macro_out;
  macro_out.valid := false;
  undefine bank_out;
  bank_out.valid := false;
endstartstate;



function back(p : pos_t) : pos_t;
begin
  return (p + POSITIONS - FRAME) % POSITIONS;
end;

procedure shift_word(var w : memory_word);
begin
  if !isundefined(w.owner_pos) then
    w.owner_pos := back(w.owner_pos);
  endif;
  if !isundefined(w.tag) then
    w.tag := back(w.tag);
  endif;
end;

procedure shift_stage(var r : read_stage);
begin
  if r.valid then
    r.tag := back(r.tag);
    shift_word(r.data);
  endif;
end;

-- positions are compared only by distance, so the whole state is moved back by one frame
-- whenever the cursor is in the second frame, to keep equal states from being counted apart
procedure renumber();
var moved : array [table_t] of table_entry;
var f : frame_t;
begin
  cursor := back(cursor);
  for l : link_t do
    links[l].far_pos := back(links[l].far_pos);
    if links[l].pos_valid then
      links[l].pos := back(links[l].pos);
    endif;
    for k : slot_t do
      for w : word_t do
        shift_word(links[l].memory[k][w]);
      endfor;
    endfor;
    if links[l].pins.valid then
      shift_word(links[l].pins.data);
    endif;
  endfor;
  shift_stage(request);
  shift_stage(macro_out);
  shift_stage(bank_out);
  if !isundefined(owner_pos) then
    owner_pos := back(owner_pos);
  endif;
  if delivered_valid & delivered_age < 2 then
    delivered_pos := back(delivered_pos);
  endif;
  for t : table_t do
    moved[t].valid := false;
    undefine moved[t].frame;
    undefine moved[t].links;
  endfor;
  for t : table_t do
    if announced[t].valid then
      f := (announced[t].frame + FRAMES - 1) % FRAMES;
      moved[f % TABLE] := announced[t];
      moved[f % TABLE].frame := f;
    endif;
  endfor;
  announced := moved;
end;

function announced_all() : link_set;
var all : link_set;
begin
  for k : link_t do
    all[k] := true;
  endfor;
  return all;
end;

function allowed(l : link_t; action : writer_action) : boolean;
var k : link_t;
begin
  k := 1 - l;
  switch action
  case NOTHING:
    return true;
  case ABORT:
    return links[l].words > 0 & aborts < ABORTS;
  case NEXT_WORD:
    return links[l].words > 0 & !links[l].pins.valid;
  else
    if links[l].words > 0 | links[l].pins.valid then
      return false;
    endif;
    -- differential delay and merge lag are bounded
    if ahead(links[l].far_pos, links[k].far_pos) > LEAD &
       ahead(links[l].far_pos, links[k].far_pos) < POSITIONS / 2 then
      return false;
    endif;
    if cursor_valid & ahead(links[l].far_pos, cursor) > LAG &
       ahead(links[l].far_pos, cursor) < POSITIONS / 2 then
      return false;
    endif;
    if action = START_STUFF then
      return links[l].stuff_due & stuffs < STUFFS;
    endif;
    return !(action = START_USER & links[l].far_pos % FRAME = icp_offset(l));
  endswitch;
end;

function starts_icp(l : link_t; action : writer_action) : boolean;
begin
  return action = START_OTHER & links[l].far_pos % FRAME = icp_offset(l);
end;

-- one clock cycle of the receive engine, the delay buffers and the merge
ruleset action0 : writer_action; action1 : writer_action; announce : announce_t do
  rule "clock"
    allowed(0, action0) & allowed(1, action1) &
    !(action0 = ABORT & action1 = ABORT) & !(action0 = START_STUFF & action1 = START_STUFF) &
    (announce != 3 -> (starts_icp(0, action0) | starts_icp(1, action1)) & set_changes < SET_CHANGES)
  ==>
  var old : array [link_t] of link_rec;
  var action : writer_action;
  var w : memory_word;
  var d : pos_t;
  var entry : table_t;
  var response : read_stage;
  var next_request : read_stage;
  var request_busy : boolean;
  var usable : boolean;
  var skip : boolean;
  begin
    old := links;
    response := bank_out;
    next_request.valid := false;

    -- read pipeline: pins, macro output register, bank select register
    bank_out := macro_out;
    macro_out.valid := false;
    request_busy := request.valid & old[request.link].pins.valid;
    if request.valid then
      if request_busy then
        next_request := request;
      else
        macro_out := request;
        macro_out.data := old[request.link].memory[request.slot][request.word];
        if request.word > 0 then
          assert macro_out.data.owner_kind = owner_kind & macro_out.data.owner_pos = owner_pos
            "read a slot word that its writer has reused";
        endif;
      endif;
    endif;

    -- delay buffer writes registered at the pins one cycle earlier
    for l : link_t do
      if old[l].pins.valid then
        links[l].memory[old[l].pins.slot][old[l].pins.word] := old[l].pins.data;
      endif;
      links[l].pins.valid := false;
      undefine links[l].pins.slot;
      undefine links[l].pins.word;
      undefine links[l].pins.data;
      links[l].abort := false;
      links[l].rx_ok := old[l].pos_valid;
    endfor;

    -- receive engine per link
    for l : link_t do
      action := (l = 0 ? action0 : action1);
      if action = ABORT then
        aborts := aborts + 1;
        links[l].abort := true;
        links[l].words := 0;
        links[l].pos_valid := false;
        links[l].hold := false;
        links[l].rx_ok := false;
        undefine links[l].pos;
        if old[l].kind != STUFF then
          links[l].far_pos := (old[l].far_pos + 1) % POSITIONS;
        endif;
        undefine links[l].kind;
        undefine links[l].icp_links;
        links[l].stuff_due := false;
      elsif action != NOTHING then
        if action = START_USER then
          links[l].kind := USER;
        elsif action = START_STUFF then
          links[l].kind := STUFF;
          links[l].hold := true;
          links[l].stuff_due := false;
          stuffs := stuffs + 1;
        elsif starts_icp(l, action) then
          links[l].kind := ICP;
          for k : link_t do
            links[l].icp_links[k] := (announce / (k + 1)) % 2 = 1;
          endfor;
          if announce != 3 then
            set_changes := set_changes + 1;
          endif;
          if !old[l].pos_valid then
            links[l].depth := 0;
          endif;
          links[l].pos := old[l].far_pos;
          links[l].pos_valid := true;
        elsif action = START_OTHER then
          links[l].kind := FILLER;
        endif;
        if action != START_STUFF then
          links[l].stuff_due := false;
        endif;

        undefine w;
        if old[l].words = 0 then
          w.tag_valid := links[l].pos_valid;
          if links[l].pos_valid then
            w.tag := links[l].pos;
          endif;
          w.kind := links[l].kind;
        endif;
        w.owner_kind := links[l].kind;
        w.owner_pos := old[l].far_pos;
        links[l].pins.valid := true;
        links[l].pins.slot := old[l].slot;
        links[l].pins.word := old[l].words;
        links[l].pins.data := w;

        if old[l].words = WORDS - 1 then
          links[l].words := 0;
          if links[l].kind = STUFF then
            links[l].hold := false;
          else
            links[l].slot := (old[l].slot + 1) % SLOTS;
            links[l].far_pos := (old[l].far_pos + 1) % POSITIONS;
            if links[l].pos_valid then
              links[l].pos := (links[l].pos + 1) % POSITIONS;
              if links[l].depth < SLOTS - 1 then
                links[l].depth := links[l].depth + 1;
              endif;
            endif;
            if links[l].kind = ICP then
              links[l].stuff_due := true;
              entry := (frame_of(old[l].far_pos) + 1) % FRAMES % TABLE;
              announced[entry].valid := true;
              announced[entry].frame := (frame_of(old[l].far_pos) + 1) % FRAMES;
              announced[entry].links := links[l].icp_links;
            endif;
          endif;
          undefine links[l].kind;
          undefine links[l].icp_links;
        else
          links[l].words := old[l].words + 1;
        endif;
      endif;
    endfor;

    -- merge, from the registered link state of the cycle before
    -- a response is taken only if its tag, link and word are the ones awaited
    if response.valid & cursor_valid & phase != DECIDE & response.tag = cursor & response.link = cursor_link then
      if phase = WAIT_TAG & response.word = 0 then
        if response.data.tag_valid & response.data.tag = cursor then
          assert response.data.owner_pos = cursor "forwarded cell is not the awaited one";
          owner_kind := response.data.owner_kind;
          owner_pos := response.data.owner_pos;
          if response.data.kind = USER then
            phase := WAIT_WORD;
            cell_word := 1;
            watch := 0;
          else
            advance();
          endif;
        else
          advance();
        endif;
      elsif phase = WAIT_DATA & response.word = cell_word then
        if cell_word = WORDS - 1 then
          deliver(cursor_link);
          advance();
        else
          cell_word := cell_word + 1;
          phase := WAIT_WORD;
          watch := 0;
        endif;
      endif;
    endif;

    -- a cell abandoned by its writer is discarded
    if phase != DECIDE & old[cursor_link].abort & !cell_complete & old[cursor_link].slot = cell_slot then
      advance();
    endif;

    -- the cursor is set again from the first usable link after all links of the group were lost
    usable := exists k : link_t do old[k].rx_ok & old[k].pos_valid endexists;
    if phase = DECIDE & !usable & cursor_valid then
      cursor_valid := false;
      undefine cursor;
      cursor_link := 0;
      current_links := announced_all();
    elsif phase = DECIDE & !cursor_valid then
      for k : link_t do
        if !cursor_valid & old[k].rx_ok & old[k].pos_valid then
          cursor_valid := true;
          cursor := old[k].pos;
          cursor_link := 0;
          delivered_valid := false;
          undefine delivered_pos;
          undefine delivered_link;
          undefine delivered_age;
        endif;
      endfor;
    endif;

    if phase = DECIDE & cursor_valid & !request_busy then
      entry := frame_of(cursor) % TABLE;
      if announced[entry].valid then
        assert announced[entry].frame = frame_of(cursor) |
          ahead(announced[entry].frame, frame_of(cursor)) >= FRAMES / 2
          "announced set overwritten before its frame";
        if announced[entry].frame = frame_of(cursor) then
          current_links := announced[entry].links;
        endif;
      endif;
      skip := false;
      if old[cursor_link].pos_valid then
        d := ahead(old[cursor_link].pos, cursor);
      endif;
      if !current_links[cursor_link] | !old[cursor_link].rx_ok | !old[cursor_link].pos_valid then
        skip := true;
      elsif d >= POSITIONS / 2 | (d = 0 & (old[cursor_link].words = 0 | old[cursor_link].hold)) then
        if watch + 1 = WATCHDOG then
          skip := true;
        else
          watch := watch + 1;
        endif;
      elsif d >= OVERWRITTEN_AT | (DEPTH_SINCE_SYNC & d > old[cursor_link].depth) then
        skip := true;
      else
        cell_slot := (old[cursor_link].slot + SLOTS - d % SLOTS) % SLOTS;
        cell_complete := d > 0;
        phase := WAIT_TAG;
        next_request.valid := true;
        next_request.tag := cursor;
        next_request.link := cursor_link;
        next_request.slot := cell_slot;
        next_request.word := 0;
      endif;
      -- the cursor leaves a position only behind a link that has written it
      if skip & (!SKIP_NEEDS_LEAD | cursor_link < LINKS - 1 | leads(old, cursor)) then
        advance();
      endif;

    elsif phase = WAIT_WORD & !request_busy then
      if cell_complete | old[cursor_link].words > cell_word then
        phase := WAIT_DATA;
        next_request.valid := true;
        next_request.tag := cursor;
        next_request.link := cursor_link;
        next_request.slot := cell_slot;
        next_request.word := cell_word;
      elsif watch + 1 = WATCHDOG then
        advance();
      else
        watch := watch + 1;
      endif;
    endif;

    -- slots that no read can reach any more are forgotten
    for l : link_t do
      for k : slot_t do
        if (k + SLOTS - links[l].slot) % SLOTS != 0 &
           ((links[l].slot + SLOTS - k) % SLOTS >= OVERWRITTEN_AT |
            (links[l].slot + SLOTS - k) % SLOTS > links[l].depth | !links[l].pos_valid) &
           !(phase != DECIDE & l = cursor_link & k = cell_slot) &
           !(request.valid & request.link = l & request.slot = k) &
           !(next_request.valid & next_request.link = l & next_request.slot = k) then
          undefine links[l].memory[k];
        endif;
      endfor;
      for k : word_t do
        if k >= links[l].words &
           !(phase != DECIDE & l = cursor_link & links[l].slot = cell_slot) &
           !(request.valid & request.link = l & request.slot = links[l].slot) &
           !(next_request.valid & next_request.link = l & next_request.slot = links[l].slot) then
          undefine links[l].memory[links[l].slot][k];
        endif;
      endfor;
    endfor;

    if next_request.valid then
      request := next_request;
    else
      request.valid := false;
      undefine request.tag;
      undefine request.link;
      undefine request.slot;
      undefine request.word;
    endif;
    undefine request.data;
    if cursor_valid & cursor >= FRAME then
      renumber();
    endif;
    if !macro_out.valid then
      undefine macro_out.tag;
      undefine macro_out.link;
      undefine macro_out.slot;
      undefine macro_out.word;
      undefine macro_out.data;
    endif;
  endrule;
endruleset;
