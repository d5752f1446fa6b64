-- Scoreboard pipeline, one step per clock cycle: two tags, three scenes of
-- two tiles, two cores feeding the two merge lanes, and two open-word slots
-- for both tags. One run checks both word layouts that two tiles allow:
-- both tiles in one word (lanes and engines meet on a word) and one tile per
-- word (slots run out, and the walker works one word ahead). Left out: the
-- completion port buffers (a core writes its lane's check stage directly),
-- the sweep, resets, oversize records, the error register, and more than one
-- duplicate completion in flight. Three tiles take longer than five minutes.

const
  TAG_COUNT : 2;
  SCENE_COUNT : 3;
  TILE_COUNT : 2;
  MAX_WORD_BITS : 2;
  MAX_WORD_COUNT : 2;
  CORE_COUNT : 2;
  HOLD_LIMIT : 2;
  QUEUE_DEPTH : 1;
  SLOT_COUNT : 2;
  AGE_LIMIT : 4;
  REREAD_CYCLES : 8;

type
  TagId : 0..TAG_COUNT-1;
  TagCount : 0..TAG_COUNT;
  Generation : 0..1;
  SceneCount : 0..SCENE_COUNT;
  TileId : 0..TILE_COUNT-1;
  TileCount : 0..TILE_COUNT;
  WordId : 0..MAX_WORD_COUNT-1;
  BitId : 0..MAX_WORD_BITS-1;
  SlotId : 0..SLOT_COUNT-1;
  SlotCount : 0..SLOT_COUNT;
  CoreId : 0..CORE_COUNT-1;
  HoldId : 0..HOLD_LIMIT-1;
  QueueEntry : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  Age : 0..AGE_LIMIT;
  Timer : 0..REREAD_CYCLES;
  Mask : array [BitId] of boolean;

  -- RETURNED: the core has sent the completion, CLEARED: a write-back has
  -- cleared the bit.
  Status : enum { UNWALKED, OUT, RETURNED, CLEARED };

  Action : enum { IDLE, TAKE, STEAL, FINISH_FIRST, FINISH_SECOND, RESEND };
  Access : enum { FREE, WRITE_BACK, WALKER_WRITE, WALKER_READ, ENGINE_READ };

  Tile : record
    tag : TagId;
    gen : Generation;
    index : TileId;
  end;

  Slot : record
    tag : TagId;
    word : WordId;
    mask : Mask;
    age : Age;
  end;

  Engine : record
    writing : boolean;
    word : WordId;
    mask : Mask;
  end;

  TagState : record
    live : boolean;
    retired : boolean;
    enqueued : TileCount;
    outstanding : TileCount;
    status : array [TileId] of Status;
  end;

  WalkWord : record
    written : boolean;
    read : boolean;
    hold : Mask;
    timer : Timer;
    write_back_seen : boolean;
  end;

  Queue : record
    entry : array [QueueEntry] of Tile;
    count : QueueCount;
  end;

  Core : record
    held : array [HoldId] of Tile;
  end;

var
  word_bits : 1..MAX_WORD_BITS;

  memory : array [TagId] of array [WordId] of Mask;
  engines : array [TagId] of Engine;
  slots : array [SlotId] of Slot;
  check_stage : array [CoreId] of Tile;
  merge_stage : array [CoreId] of Tile;

  tags : array [TagId] of TagState;
  generation : array [TagId] of Generation;
  next_tag : TagId;
  oldest : TagId;
  in_flight : TagCount;

  offered : SceneCount;
  intake_full : boolean;

  walking : boolean;
  walk_tag : TagId;
  walk_words : array [WordId] of WalkWord;

  queues : array [CoreId] of Queue;
  cores : array [CoreId] of Core;

  -- One completion at a time is kept for a core to send again later. Two
  -- such duplicates in flight together add states and no new case.
  duplicate : Tile;
  duplicate_core : CoreId;

-- Word layout

function word_count() : WordId;
begin
  return (TILE_COUNT + word_bits - 1) / word_bits;
end;

function word_of(i : TileCount) : WordId;
begin
  return i / word_bits;
end;

function bit_of(i : TileCount) : BitId;
begin
  return i % word_bits;
end;

function tile_exists(w : WordId; b : BitId) : boolean;
begin
  return b < word_bits & w * word_bits + b < TILE_COUNT;
end;

-- Helpers

function older(t : TagId; u : TagId) : boolean;
begin
  return tags[t].live & tags[u].live
    & (t + TAG_COUNT - oldest) % TAG_COUNT < (u + TAG_COUNT - oldest) % TAG_COUNT;
end;

function current_word() : WordId;
begin
  return word_of(tags[walk_tag].enqueued);
end;

function walker_held() : boolean;
var i : TileId;
begin
  if !walking then
    return false;
  endif;
  i := tags[walk_tag].enqueued;
  return walk_words[word_of(i)].read & walk_words[word_of(i)].hold[bit_of(i)];
end;

-- A hold bit at or after the walker's position in word w
function hold_ahead(w : WordId) : boolean;
begin
  if !walk_words[w].read then
    return false;
  endif;
  for b : BitId do
    if tile_exists(w, b) then
      if walk_words[w].hold[b] & w * word_bits + b >= tags[walk_tag].enqueued then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function word_written(t : TagId; w : WordId) : boolean;
begin
  if walking & walk_tag = t then
    return w < current_word() | walk_words[w].written;
  else
    return true;
  endif;
end;

function slot_free(s : SlotId) : boolean;
begin
  return isundefined(slots[s].tag);
end;

function free_slot_count() : SlotCount;
var n : SlotCount;
begin
  n := 0;
  for s : SlotId do
    if slot_free(s) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_stage(t : TagId) : boolean;
begin
  return exists l : CoreId do
    (!isundefined(check_stage[l].tag) & check_stage[l].tag = t)
    | (!isundefined(merge_stage[l].tag) & merge_stage[l].tag = t)
  endexists;
end;

function tile_is(d : Tile; t : TagId; i : TileId) : boolean;
begin
  return !isundefined(d.tag) & d.tag = t & d.gen = generation[t] & d.index = i;
end;

function copies(t : TagId; i : TileId) : 0..CORE_COUNT*(HOLD_LIMIT+QUEUE_DEPTH);
var n : 0..CORE_COUNT*(HOLD_LIMIT+QUEUE_DEPTH);
begin
  n := 0;
  for c : CoreId do
    for e : QueueEntry do
      if e < queues[c].count & tile_is(queues[c].entry[e], t, i) then
        n := n + 1;
      endif;
    endfor;
    for h : HoldId do
      if tile_is(cores[c].held[h], t, i) then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function clear_on_way(t : TagId; i : TileId) : boolean;
begin
  return (exists l : CoreId do
            tile_is(check_stage[l], t, i) | tile_is(merge_stage[l], t, i)
          endexists)
    | (exists s : SlotId do
         !slot_free(s) & slots[s].tag = t & slots[s].word = word_of(i)
         & slots[s].mask[bit_of(i)]
       endexists)
    | (engines[t].writing & engines[t].word = word_of(i)
       & engines[t].mask[bit_of(i)]);
end;

function not_cleared(t : TagId) : TileCount;
var n : TileCount;
begin
  n := 0;
  for i : TileId do
    if tags[t].status[i] != CLEARED then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function has_room(c : CoreId) : boolean;
begin
  return exists h : HoldId do isundefined(cores[c].held[h].tag) endexists;
end;

function victim(c : CoreId) : CoreId;
begin
  return (c + 1) % CORE_COUNT;
end;

function source(c : CoreId; a : Action) : CoreId;
begin
  if a = STEAL then
    return victim(c);
  else
    return c;
  endif;
end;

function allowed(c : CoreId; a : Action) : boolean;
begin
  switch a
  case TAKE:
    return queues[c].count > 0 & has_room(c);
  case STEAL:
    return queues[c].count = 0 & queues[victim(c)].count > 0 & has_room(c);
  case FINISH_FIRST:
    return !isundefined(cores[c].held[0].tag);
  case FINISH_SECOND:
    return !isundefined(cores[c].held[1].tag);
  case RESEND:
    return !isundefined(duplicate.tag) & duplicate_core = c;
  else
    return true;
  endswitch;
end;

function finishing(a : Action) : boolean;
begin
  return a = FINISH_FIRST | a = FINISH_SECOND;
end;

function all_done() : boolean;
begin
  return offered = SCENE_COUNT & !intake_full & in_flight = 0;
end;

-- One clock cycle

procedure clock(action : array [CoreId] of Action; keep : boolean;
                offer : boolean; ring_ready : boolean);
var
  access : array [TagId] of Access;
  write_word : WordId;
  read_word : WordId;
  cur : WordId;

  taking : array [TagId] of boolean;
  take_slot : array [TagId] of SlotId;
  best : SlotId;
  found : boolean;
  level : 0..3;
  best_level : 0..3;
  no_free_slot : boolean;

  lane_slot : array [CoreId] of SlotId;
  in_engine : array [CoreId] of boolean;
  needed : 0..CORE_COUNT;
  stall : boolean;
  opened : array [SlotId] of boolean;
  hit : array [SlotId] of boolean;
  duplicate_dropped : boolean;
  target : SlotId;
  owner : TagId;
  m : Tile;
  w : WordId;
  b : BitId;
  i : TileCount;

  pass : array [CoreId] of boolean;
  enqueue_count : 0..2;
  pushes : array [CoreId] of QueueCount;
  stop : boolean;
  q : CoreId;
  free_hold : HoldId;
  d : Tile;
  hold_mask : Mask;

  retire_now : boolean;
  ring_now : boolean;
  start_now : boolean;
  t : TagId;
begin
  -- Decisions on the registered state

  retire_now := in_flight > 0 & !tags[oldest].retired
    & !(walking & walk_tag = oldest)
    & tags[oldest].enqueued = TILE_COUNT
    & tags[oldest].outstanding = 0
    & !engines[oldest].writing
    & forall s : SlotId do slot_free(s) | slots[s].tag != oldest endforall;
  -- Retirement also waits for the check and merge stages. A completion that
  -- passed the check just before would otherwise open a slot on the retired
  -- tag and later clear a bit of the next scene on that tag.
  if retire_now & in_stage(oldest) then
    cover "retirement waits for a completion in the check or merge stage" true;
    retire_now := false;
  endif;
  ring_now := ring_ready & in_flight > 0 & tags[oldest].retired;
  start_now := intake_full & in_flight < TAG_COUNT & !walking;

  -- Macro ports: a write-back's write first
  for u : TagId do
    if engines[u].writing then
      access[u] := WRITE_BACK;
    else
      access[u] := FREE;
    endif;
    taking[u] := false;
    undefine take_slot[u];
  endfor;

  -- Then the walker: own word write and older-tag reads
  undefine write_word;
  undefine read_word;
  if walking then
    cur := current_word();
    for v : WordId do
      if isundefined(write_word) & v >= cur & v <= cur + 1 & v < word_count()
         & !walk_words[v].written then
        write_word := v;
      endif;
    endfor;
    if !isundefined(write_word) then
      if access[walk_tag] = FREE then
        access[walk_tag] := WALKER_WRITE;
      else
        undefine write_word;
      endif;
    endif;

    if walker_held() & walk_words[cur].write_back_seen then
      cover "walker reads its held word again after a write-back" true;
      read_word := cur;
    elsif walker_held() & walk_words[cur].timer = REREAD_CYCLES then
      cover "walker reads its held word again after eight cycles" true;
      read_word := cur;
    elsif !walk_words[cur].read then
      read_word := cur;
    elsif cur + 1 < word_count() then
      if !walk_words[cur + 1].read then
        read_word := cur + 1;
      endif;
    endif;
    if !isundefined(read_word) then
      for u : TagId do
        if older(u, walk_tag) & access[u] != FREE then
          cover "walker read waits for a write-back" true;
          undefine read_word;
        endif;
      endfor;
    endif;
    if !isundefined(read_word) then
      for u : TagId do
        if older(u, walk_tag) then
          access[u] := WALKER_READ;
        endif;
      endfor;
    endif;
  endif;

  -- Then a write-back engine may take one of its tag's slots
  no_free_slot := free_slot_count() = 0;
  for u : TagId do
    found := false;
    best_level := 0;
    for s : SlotId do
      if !slot_free(s) then
        if slots[s].tag = u then
          level := 0;
          if walker_held() & older(u, walk_tag) & slots[s].word = current_word() then
            level := 3;
          elsif u = oldest & tags[u].live & !(walking & walk_tag = u) then
            level := 2;
          elsif slots[s].age = AGE_LIMIT | no_free_slot then
            level := 1;
          endif;
          if level > 0 then
            if !found | level > best_level | (level = best_level & slots[s].age > slots[best].age) then
              found := true;
              best := s;
              best_level := level;
            endif;
          endif;
        endif;
      endif;
    endfor;
    if found & access[u] = FREE then
      if best_level = 3 then
        cover "engine takes the slot the walker is held on" true;
      elsif best_level = 2 then
        cover "engine takes a slot of the oldest tag" true;
      elsif slots[best].age = AGE_LIMIT then
        cover "engine takes a slot after four cycles without a hit" true;
      else
        cover "engine takes a slot because none is free" true;
      endif;
      access[u] := ENGINE_READ;
      taking[u] := true;
      take_slot[u] := best;
    elsif found & (access[u] = WALKER_WRITE | access[u] = WALKER_READ) then
      cover "write-back waits for the walker" true;
    endif;
  endfor;

  -- Merge lookups. A bit in the engine's mask is still pending, so a
  -- completion for it is a DUP. Both lanes stall when their misses need
  -- more slots than are free.
  needed := 0;
  for l : CoreId do
    undefine lane_slot[l];
    in_engine[l] := false;
    if !isundefined(merge_stage[l].tag) then
      m := merge_stage[l];
      if engines[m.tag].writing then
        in_engine[l] := engines[m.tag].word = word_of(m.index)
          & engines[m.tag].mask[bit_of(m.index)];
      endif;
      for s : SlotId do
        if !slot_free(s) then
          if slots[s].tag = m.tag & slots[s].word = word_of(m.index) then
            lane_slot[l] := s;
          endif;
        endif;
      endfor;
      if isundefined(lane_slot[l]) & !in_engine[l] then
        found := false;
        for k : CoreId do
          if k < l & !isundefined(merge_stage[k].tag) then
            if !in_engine[k] & isundefined(lane_slot[k]) & merge_stage[k].tag = m.tag
               & word_of(merge_stage[k].index) = word_of(m.index) then
              found := true;
            endif;
          endif;
        endfor;
        if !found then
          needed := needed + 1;
        endif;
      endif;
    endif;
  endfor;
  stall := needed > free_slot_count();
  if stall then
    cover "merge stalls for want of a slot" true;
  endif;

  -- Check stage, on the registered tag state
  for l : CoreId do
    pass[l] := false;
    if !isundefined(check_stage[l].tag) & !stall then
      d := check_stage[l];
      if !tags[d.tag].live | tags[d.tag].retired then
        cover "TAG error" true;
      elsif generation[d.tag] != d.gen then
        cover "GEN error" true;
      elsif d.index >= tags[d.tag].enqueued then
        pass[l] := false;
      else
        pass[l] := true;
      endif;
    endif;
  endfor;

  -- Walker enqueue, two tiles a cycle in walk order
  enqueue_count := 0;
  for c : CoreId do
    pushes[c] := 0;
  endfor;
  if walking then
    stop := false;
    for k : 0..1 do
      i := tags[walk_tag].enqueued + k;
      if !stop & i < TILE_COUNT then
        w := word_of(i);
        q := i % CORE_COUNT;
        if walk_words[w].written & walk_words[w].read & !walk_words[w].hold[bit_of(i)]
           & queues[q].count + pushes[q] < QUEUE_DEPTH then
          pushes[q] := pushes[q] + 1;
          enqueue_count := enqueue_count + 1;
        else
          stop := true;
        endif;
      endif;
    endfor;
    if walker_held() then
      cover "walker holds a tile back" true;
    endif;
    if enqueue_count > 0 & !isundefined(read_word) then
      if read_word > current_word() then
        cover "walker reads the next word while it enqueues" true;
      endif;
    endif;
  endif;

  -- Write-back writes, straight from the macro output
  for u : TagId do
    if access[u] = WRITE_BACK then
      w := engines[u].word;
      for v : BitId do
        if engines[u].mask[v] & !memory[u][w][v] then
          cover "CLEAR error" true;
        endif;
        if engines[u].mask[v] & memory[u][w][v] then
          i := w * word_bits + v;
          assert tags[u].live "write-back cleared a bit of a free tag";
          assert tags[u].status[i] = RETURNED "write-back cleared a tile that is still out";
          tags[u].status[i] := CLEARED;
          tags[u].outstanding := tags[u].outstanding - 1;
          memory[u][w][v] := false;
        endif;
      endfor;
      if walking then
        if older(u, walk_tag) & w >= current_word() & w <= current_word() + 1 then
          if hold_ahead(w) then
            walk_words[w].write_back_seen := true;
          endif;
        endif;
      endif;
      engines[u].writing := false;
      undefine engines[u].word;
      undefine engines[u].mask;
    endif;
  endfor;

  -- Walker read and write
  if !isundefined(read_word) then
    for v : BitId do
      hold_mask[v] := false;
      for u : TagId do
        if older(u, walk_tag) & memory[u][read_word][v] then
          hold_mask[v] := true;
        endif;
      endfor;
    endfor;
    walk_words[read_word].read := true;
    walk_words[read_word].hold := hold_mask;
    walk_words[read_word].timer := 0;
    walk_words[read_word].write_back_seen := false;
  endif;
  if !isundefined(write_word) then
    for v : BitId do
      memory[walk_tag][write_word][v] := tile_exists(write_word, v);
    endfor;
    walk_words[write_word].written := true;
  endif;

  -- Engine takes: copy the mask now, free the slot after the merge
  for u : TagId do
    if taking[u] then
      engines[u].writing := true;
      engines[u].word := slots[take_slot[u]].word;
      engines[u].mask := slots[take_slot[u]].mask;
    endif;
  endfor;

  -- Merge
  duplicate_dropped := false;
  for s : SlotId do
    opened[s] := false;
    hit[s] := false;
  endfor;
  if !stall then
    for l : CoreId do
      if !isundefined(merge_stage[l].tag) then
        m := merge_stage[l];
        w := word_of(m.index);
        b := bit_of(m.index);
        if in_engine[l] then
          cover "DUP of a tile in its engine's write" true;
          duplicate_dropped := true;
        elsif !isundefined(lane_slot[l]) then
          target := lane_slot[l];
          owner := slots[target].tag;
          if taking[owner] & take_slot[owner] = target then
            if engines[owner].mask[b] then
              duplicate_dropped := true;
            else
              cover "completion merges into a slot as its engine takes it" true;
              engines[owner].mask[b] := true;
            endif;
          elsif slots[target].mask[b] then
            duplicate_dropped := true;
          else
            slots[target].mask[b] := true;
            hit[target] := true;
          endif;
        else
          found := false;
          for s : SlotId do
            if opened[s] & !found then
              if slots[s].tag = m.tag & slots[s].word = w then
                found := true;
                if slots[s].mask[b] then
                  duplicate_dropped := true;
                else
                  cover "two lanes open one slot" true;
                  slots[s].mask[b] := true;
                endif;
              endif;
            endif;
          endfor;
          for s : SlotId do
            if !found & slot_free(s) & !opened[s] then
              found := true;
              opened[s] := true;
              slots[s].tag := m.tag;
              slots[s].word := w;
              for v : BitId do
                slots[s].mask[v] := v = b;
              endfor;
              slots[s].age := 0;
            endif;
          endfor;
          assert found "merge found no free slot";
        endif;
        undefine merge_stage[l];
      endif;
    endfor;
  endif;
  if duplicate_dropped then
    cover "DUP error" true;
  endif;

  for s : SlotId do
    if !slot_free(s) & !opened[s] then
      if hit[s] then
        slots[s].age := 0;
      elsif slots[s].age < AGE_LIMIT then
        slots[s].age := slots[s].age + 1;
      endif;
    endif;
  endfor;
  for u : TagId do
    if taking[u] then
      undefine slots[take_slot[u]];
    endif;
  endfor;

  -- Check stage to merge stage
  if !stall then
    for l : CoreId do
      if pass[l] then
        merge_stage[l] := check_stage[l];
      endif;
      undefine check_stage[l];
    endfor;
  endif;

  -- Cores
  for c : CoreId do
    switch action[c]
    case TAKE, STEAL:
      q := source(c, action[c]);
      for h : HoldId do
        if isundefined(cores[c].held[h].tag) then
          free_hold := h;
        endif;
      endfor;
      cores[c].held[free_hold] := queues[q].entry[0];
      for e : QueueEntry do
        if e + 1 < queues[q].count then
          queues[q].entry[e] := queues[q].entry[e + 1];
        endif;
      endfor;
      queues[q].count := queues[q].count - 1;
      undefine queues[q].entry[queues[q].count];
    case FINISH_FIRST, FINISH_SECOND:
      if isundefined(check_stage[c].tag) then
        if action[c] = FINISH_FIRST then
          d := cores[c].held[0];
          undefine cores[c].held[0];
        else
          d := cores[c].held[1];
          undefine cores[c].held[1];
        endif;
        if tags[d.tag].live & generation[d.tag] = d.gen then
          assert tags[d.tag].status[d.index] = OUT "core finished a tile that was not out";
          tags[d.tag].status[d.index] := RETURNED;
        endif;
        if keep & isundefined(duplicate.tag) then
          duplicate := d;
          duplicate_core := c;
        endif;
        check_stage[c] := d;
      endif;
    case RESEND:
      if isundefined(check_stage[c].tag) then
        check_stage[c] := duplicate;
        undefine duplicate;
        undefine duplicate_core;
      endif;
    endswitch;
  endfor;

  -- Walker enqueue and per-word state
  if walking then
    for k : 0..1 do
      if k < enqueue_count then
        i := tags[walk_tag].enqueued;
        q := i % CORE_COUNT;
        queues[q].entry[queues[q].count].tag := walk_tag;
        queues[q].entry[queues[q].count].gen := generation[walk_tag];
        queues[q].entry[queues[q].count].index := i;
        queues[q].count := queues[q].count + 1;
        tags[walk_tag].status[i] := OUT;
        tags[walk_tag].enqueued := i + 1;
      endif;
    endfor;

    if tags[walk_tag].enqueued = TILE_COUNT then
      walking := false;
      undefine walk_tag;
      undefine walk_words;
    else
      cur := current_word();
      for v : WordId do
        if v < cur then
          undefine walk_words[v];
        elsif hold_ahead(v) then
          if isundefined(read_word) | read_word != v then
            if walk_words[v].timer < REREAD_CYCLES then
              walk_words[v].timer := walk_words[v].timer + 1;
            endif;
          endif;
        elsif walk_words[v].read then
          undefine walk_words[v].timer;
          walk_words[v].write_back_seen := false;
        endif;
      endfor;
    endif;
  endif;

  -- Retirement and ring tail
  if ring_now then
    t := oldest;
    if exists u : TagId do older(t, u) & tags[u].outstanding = 0 endexists then
      cover "a finished scene waits for an older scene's ring tail" true;
    endif;
    for k : TileId do
      assert tags[t].status[k] = CLEARED "ring tail passed a tile that is not cleared";
      assert copies(t, k) = 0 "ring tail passed a tile that a core still holds";
    endfor;
    generation[t] := 1 - generation[t];
    undefine tags[t];
    tags[t].live := false;
    oldest := (t + 1) % TAG_COUNT;
    in_flight := in_flight - 1;
  endif;
  if retire_now then
    tags[oldest].retired := true;
  endif;

  -- Scene intake
  if start_now then
    t := next_tag;
    assert !tags[t].live "tag taken twice";
    for v : WordId do
      for c : BitId do
        assert !memory[t][v][c] "reused tag's bitmap not clear";
      endfor;
    endfor;
    tags[t].live := true;
    tags[t].retired := false;
    tags[t].enqueued := 0;
    tags[t].outstanding := TILE_COUNT;
    for k : TileId do
      tags[t].status[k] := UNWALKED;
    endfor;
    walking := true;
    walk_tag := t;
    for v : WordId do
      walk_words[v].written := false;
      walk_words[v].read := false;
      walk_words[v].write_back_seen := false;
    endfor;
    next_tag := (t + 1) % TAG_COUNT;
    in_flight := in_flight + 1;
    intake_full := false;
  endif;
  if offer then
    intake_full := true;
    offered := offered + 1;
  endif;
end;

ruleset layout : 1..MAX_WORD_BITS do
  startstate "reset"
  begin
    word_bits := layout;
    for t : TagId do
      for w : WordId do
        for b : BitId do
          memory[t][w][b] := false;
        endfor;
      endfor;
      engines[t].writing := false;
      undefine engines[t].word;
      undefine engines[t].mask;
      undefine tags[t];
      tags[t].live := false;
      generation[t] := 0;
    endfor;
    undefine slots;
    undefine check_stage;
    undefine merge_stage;
    next_tag := 0;
    oldest := 0;
    in_flight := 0;
    offered := 0;
    intake_full := false;
    walking := false;
    undefine walk_tag;
    undefine walk_words;
    for c : CoreId do
      undefine queues[c].entry;
      queues[c].count := 0;
    endfor;
    undefine cores;
    undefine duplicate;
    undefine duplicate_core;
  end;
end;

ruleset first : Action; second : Action; keep : boolean; offer : boolean; ring_ready : boolean do
  rule "clock"
    allowed(0, first) & allowed(1, second)
    & !((first = TAKE | first = STEAL) & (second = TAKE | second = STEAL)
        & source(0, first) = source(1, second))
    & (!keep | (isundefined(duplicate.tag) & (finishing(first) | finishing(second))))
    & (!offer | (!intake_full & offered < SCENE_COUNT))
    & (!ring_ready | (in_flight > 0 & tags[oldest].retired))
  ==>
  var action : array [CoreId] of Action;
  begin
    action[0] := first;
    action[1] := second;
    clock(action, keep, offer, ring_ready);
  end;
end;

-- Properties

invariant "later scene's tile waits for the earlier scene's"
  forall t : TagId do forall u : TagId do forall i : TileId do
    (older(t, u) & tags[u].status[i] != UNWALKED) -> tags[t].status[i] = CLEARED
  endforall endforall endforall;

invariant "a tile out is in exactly one place"
  forall t : TagId do forall i : TileId do
    tags[t].live -> (copies(t, i) = (tags[t].status[i] = OUT ? 1 : 0))
  endforall endforall;

invariant "a returned tile's clear is never lost"
  forall t : TagId do forall i : TileId do
    (tags[t].live & tags[t].status[i] = RETURNED) -> clear_on_way(t, i)
  endforall endforall;

invariant "bitmap holds exactly the tiles not yet cleared"
  forall t : TagId do forall w : WordId do forall b : BitId do
    memory[t][w][b] =
      (tags[t].live & tile_exists(w, b) & word_written(t, w)
       & tags[t].status[w * word_bits + b] != CLEARED)
  endforall endforall endforall;

invariant "outstanding count matches the tiles not yet cleared"
  forall t : TagId do
    tags[t].live -> tags[t].outstanding = not_cleared(t)
  endforall;

invariant "one open slot per word"
  forall s : SlotId do forall r : SlotId do
    (s < r & !slot_free(s) & !slot_free(r))
      -> !(slots[s].tag = slots[r].tag & slots[s].word = slots[r].word)
  endforall endforall;

liveness "every scene returns its ring tail"
  all_done();
