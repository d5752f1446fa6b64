-- Ordering protocol as messages: two tags, three scenes of two tiles (one
-- scoreboard word) or oversize records, two cores holding up to two tiles
-- each, and at most one core-domain reset. Left out: records of a different
-- grid, the steal window (there are two queues), the cycle timing (see
-- trs_scoreboard.m) and the error register.

const
  TAG_COUNT : 2;
  SCENE_COUNT : 3;
  TILE_COUNT : 2;
  CORE_COUNT : 2;
  HOLD_LIMIT : 2;
  QUEUE_DEPTH : 2;


type
  TagId : 0..TAG_COUNT-1;
  TagCount : 0..TAG_COUNT;
  SceneId : 0..SCENE_COUNT-1;
  SceneCount : 0..SCENE_COUNT;
  TileId : 0..TILE_COUNT-1;
  TileCount : 0..TILE_COUNT;
  CoreId : 0..CORE_COUNT-1;
  HoldId : 0..HOLD_LIMIT-1;
  QueueEntry : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  Generation : 0..1;

  -- A tile's progress in its scene. RETURNED means its core has sent the
  -- completion and WRITTEN that the completion has cleared its bit.
  Phase : enum { UNWALKED, OUT, RETURNED, WRITTEN };

  Check : enum { GOOD, TAG_ERROR, GEN_ERROR, INDEX_ERROR, DUP_ERROR };

  -- The scene field is not in the descriptor word. The model carries it to
  -- tell a stale completion from a real one.
  Descriptor : record
    tag : TagId;
    gen : Generation;
    index : TileId;
    scene : SceneId;
  end;

  TagState : record
    live : boolean;
    retired : boolean;
    oversize : boolean;
    scene : SceneId;
    enqueued : TileCount;
    outstanding : TileCount;
    bit : array [TileId] of boolean;
    pending : array [TileId] of boolean;
    phase : array [TileId] of Phase;
  end;

  Queue : record
    entry : array [QueueEntry] of Descriptor;
    count : QueueCount;
  end;

  Core : record
    held : array [HoldId] of Descriptor;
    last : Descriptor;
  end;

var
  reset_allowed : boolean;
  reset_done : boolean;
  enable : boolean;

  intake_full : boolean;
  intake_oversize : boolean;
  intake_scene : SceneId;

  accepted : SceneCount;
  first_after_reset : SceneCount;
  next_return : SceneCount;

  next_tag : TagId;
  oldest : TagId;
  in_flight : TagCount;
  generation : array [TagId] of Generation;
  tags : array [TagId] of TagState;

  walking : boolean;
  walk_tag : TagId;

  queues : array [CoreId] of Queue;
  cores : array [CoreId] of Core;

-- Helpers

function position(t : TagId) : TagCount;
begin
  return (t + TAG_COUNT - oldest) % TAG_COUNT;
end;

function older(t : TagId; u : TagId) : boolean;
begin
  return tags[t].live & tags[u].live & position(t) < position(u);
end;

function scene_tiles(t : TagId) : TileCount;
begin
  if tags[t].oversize then
    return 0;
  else
    return TILE_COUNT;
  endif;
end;

function same_tile(d : Descriptor; t : TagId; i : TileId) : boolean;
begin
  return !isundefined(d.tag) & d.tag = t & d.scene = tags[t].scene & d.index = i;
end;

function copies(t : TagId; i : TileId) : 0..CORE_COUNT*(HOLD_LIMIT+QUEUE_DEPTH);
var n : 0..CORE_COUNT*(HOLD_LIMIT+QUEUE_DEPTH);
begin
  n := 0;
  for c : CoreId do
    for e : QueueEntry do
      if e < queues[c].count & same_tile(queues[c].entry[e], t, i) then
        n := n + 1;
      endif;
    endfor;
    for h : HoldId do
      if same_tile(cores[c].held[h], t, i) then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function unwritten(t : TagId) : TileCount;
var n : TileCount;
begin
  n := 0;
  if !tags[t].oversize then
    for i : TileId do
      if tags[t].phase[i] != WRITTEN then
        n := n + 1;
      endif;
    endfor;
  endif;
  return n;
end;

function holds_scene(s : SceneId) : boolean;
begin
  for c : CoreId do
    for e : QueueEntry do
      if e < queues[c].count then
        if queues[c].entry[e].scene = s then
          return true;
        endif;
      endif;
    endfor;
    for h : HoldId do
      if !isundefined(cores[c].held[h].tag) then
        if cores[c].held[h].scene = s then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function holds_before_reset() : boolean;
begin
  for c : CoreId do
    for h : HoldId do
      if !isundefined(cores[c].held[h].tag) then
        if cores[c].held[h].scene < first_after_reset then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function cores_idle() : boolean;
begin
  for c : CoreId do
    for h : HoldId do
      if !isundefined(cores[c].held[h].tag) then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function all_done() : boolean;
begin
  return accepted = SCENE_COUNT & !intake_full & in_flight = 0 & cores_idle();
end;

procedure free_tag(t : TagId);
begin
  undefine tags[t];
  tags[t].live := false;
  for i : TileId do
    tags[t].bit[i] := false;
    tags[t].pending[i] := false;
  endfor;
end;

procedure block_reset();
begin
  enable := false;
  intake_full := false;
  undefine intake_oversize;
  undefine intake_scene;
  next_tag := 0;
  oldest := 0;
  in_flight := 0;
  for t : TagId do
    generation[t] := 0;
    free_tag(t);
  endfor;
  walking := false;
  undefine walk_tag;
  for c : CoreId do
    undefine queues[c].entry;
    queues[c].count := 0;
  endfor;
end;

-- Completion checks, in the order of the interface's Completions table.
-- CLEAR is found later, when the pending clear is written.
procedure complete(d : Descriptor; first : boolean);
var result : Check;
begin
  if !tags[d.tag].live | tags[d.tag].retired then
    result := TAG_ERROR;
  elsif generation[d.tag] != d.gen then
    result := GEN_ERROR;
  elsif d.index >= tags[d.tag].enqueued then
    result := INDEX_ERROR;
  elsif tags[d.tag].pending[d.index] then
    result := DUP_ERROR;
  else
    result := GOOD;
  endif;

  switch result
  case GOOD:
    assert d.scene = tags[d.tag].scene "completion of another scene taken as good";
    tags[d.tag].pending[d.index] := true;
  case TAG_ERROR:
    cover "TAG error" true;
    if d.scene < first_after_reset then
      cover "completion from before the reset dropped" true;
    endif;
  case GEN_ERROR:
    cover "GEN error" true;
  case DUP_ERROR:
    cover "DUP error" true;
  endswitch;
  if result != GOOD & first & tags[d.tag].live then
    assert tags[d.tag].scene != d.scene "real completion dropped";
  endif;
end;

-- Start and reset

ruleset reset_mode : boolean do
  startstate "reset"
  begin
    reset_allowed := reset_mode;
    reset_done := false;
    accepted := 0;
    first_after_reset := 0;
    next_return := 0;
    block_reset();
    for c : CoreId do
      undefine cores[c];
    endfor;
  end;
end;

rule "core-domain reset"
  reset_allowed & !reset_done
==>
begin
  if !cores_idle() then
    cover "core keeps a tile across a reset" true;
  endif;
  block_reset();
  first_after_reset := accepted;
  next_return := accepted;
  reset_done := true;
end;

-- Software also makes sure that no core sends a completion from before the
-- reset again once ENABLE is set. The generation bits restart at zero, so
-- the block would take such a duplicate for a new scene's completion.
rule "software sets ENABLE"
  !enable & !holds_before_reset()
==>
begin
  enable := true;
  for c : CoreId do
    if !isundefined(cores[c].last.tag) then
      if cores[c].last.scene < first_after_reset then
        undefine cores[c].last;
      endif;
    endif;
  endfor;
end;

-- Scene intake

ruleset oversize : boolean do
  rule "scene record accepted"
    enable & !intake_full & accepted < SCENE_COUNT
  ==>
  begin
    intake_full := true;
    intake_oversize := oversize;
    intake_scene := accepted;
    accepted := accepted + 1;
  end;
end;

rule "scene starts"
  intake_full & in_flight < TAG_COUNT & !walking
==>
var t : TagId;
begin
  t := next_tag;
  assert !tags[t].live "tag taken twice";
  for i : TileId do
    assert !tags[t].bit[i] & !tags[t].pending[i] "reused tag not clean";
  endfor;

  tags[t].live := true;
  tags[t].retired := false;
  tags[t].oversize := intake_oversize;
  tags[t].scene := intake_scene;
  tags[t].enqueued := 0;
  tags[t].outstanding := scene_tiles(t);
  for i : TileId do
    if !intake_oversize then
      tags[t].phase[i] := UNWALKED;
    endif;
  endfor;

  if !intake_oversize then
    walking := true;
    walk_tag := t;
  endif;

  next_tag := (t + 1) % TAG_COUNT;
  in_flight := in_flight + 1;
  intake_full := false;
  undefine intake_oversize;
  undefine intake_scene;
end;

-- Walker

function held_back() : boolean;
begin
  return exists u : TagId do
    older(u, walk_tag) & tags[u].bit[tags[walk_tag].enqueued]
  endexists;
end;

rule "walker enqueues a tile"
  walking & !held_back()
  & queues[tags[walk_tag].enqueued % CORE_COUNT].count < QUEUE_DEPTH
==>
var
  t : TagId;
  i : TileId;
  c : CoreId;
begin
  t := walk_tag;
  i := tags[t].enqueued;
  c := i % CORE_COUNT;

  tags[t].bit[i] := true;
  tags[t].phase[i] := OUT;
  queues[c].entry[queues[c].count].tag := t;
  queues[c].entry[queues[c].count].gen := generation[t];
  queues[c].entry[queues[c].count].index := i;
  queues[c].entry[queues[c].count].scene := tags[t].scene;
  queues[c].count := queues[c].count + 1;

  tags[t].enqueued := i + 1;
  if tags[t].enqueued = TILE_COUNT then
    walking := false;
    undefine walk_tag;
  endif;
end;

-- Dispatch

procedure take(c : CoreId; q : CoreId);
var free : HoldId;
begin
  for h : HoldId do
    if isundefined(cores[c].held[h].tag) then
      free := h;
    endif;
  endfor;
  cores[c].held[free] := queues[q].entry[0];
  for e : QueueEntry do
    if e + 1 < queues[q].count then
      queues[q].entry[e] := queues[q].entry[e + 1];
    endif;
  endfor;
  queues[q].count := queues[q].count - 1;
  undefine queues[q].entry[queues[q].count];
end;

function has_room(c : CoreId) : boolean;
begin
  return exists h : HoldId do isundefined(cores[c].held[h].tag) endexists;
end;

ruleset c : CoreId do
  rule "core takes from its queue"
    queues[c].count > 0 & has_room(c)
  ==>
  begin
    take(c, c);
  end;

  ruleset v : CoreId do
    rule "core steals"
      v != c & queues[c].count = 0 & queues[v].count > 0 & has_room(c)
    ==>
    begin
      cover "core steals" true;
      take(c, v);
    end;
  end;
end;

-- Completions

ruleset c : CoreId; h : HoldId do
  rule "core completes a tile"
    !isundefined(cores[c].held[h].tag)
  ==>
  var d : Descriptor;
  begin
    d := cores[c].held[h];
    undefine cores[c].held[h];
    cores[c].last := d;
    if tags[d.tag].live then
      if tags[d.tag].scene = d.scene then
        assert tags[d.tag].phase[d.index] = OUT "completed tile was not out";
        tags[d.tag].phase[d.index] := RETURNED;
      endif;
    endif;
    complete(d, true);
  end;
end;

ruleset c : CoreId do
  rule "core resends its last completion"
    !isundefined(cores[c].last.tag)
  ==>
  begin
    complete(cores[c].last, false);
  end;
end;

ruleset t : TagId; i : TileId do
  rule "pending clear written"
    tags[t].pending[i]
  ==>
  begin
    assert tags[t].live & !tags[t].retired "clear pending on a retired tag";
    if tags[t].bit[i] then
      assert tags[t].phase[i] = RETURNED "bit cleared for a tile still out";
      tags[t].bit[i] := false;
      tags[t].phase[i] := WRITTEN;
      tags[t].outstanding := tags[t].outstanding - 1;
    else
      cover "CLEAR error" true;
    endif;
    tags[t].pending[i] := false;
  end;
end;

-- Retirement and ring tail

rule "oldest scene retires"
  in_flight > 0 & !tags[oldest].retired
  & !(walking & walk_tag = oldest)
  & tags[oldest].enqueued = scene_tiles(oldest)
  & tags[oldest].outstanding = 0
  & forall i : TileId do !tags[oldest].pending[i] endforall
==>
begin
  tags[oldest].retired := true;
end;

rule "ring tail taken"
  in_flight > 0 & tags[oldest].retired
==>
var t : TagId;
begin
  t := oldest;
  assert tags[t].scene = next_return "ring tail out of order";
  assert !holds_scene(tags[t].scene) "ring tail passed a scene with a tile out";
  if !tags[t].oversize then
    for i : TileId do
      assert tags[t].phase[i] = WRITTEN "ring tail passed an unwritten tile";
    endfor;
  endif;

  if tags[t].oversize then
    cover "oversize scene returns its ring tail" true;
  endif;
  if exists u : TagId do older(t, u) & tags[u].outstanding = 0 endexists then
    cover "a finished scene waits for an older scene's ring tail" true;
  endif;

  next_return := next_return + 1;
  generation[t] := 1 - generation[t];
  free_tag(t);
  oldest := (t + 1) % TAG_COUNT;
  in_flight := in_flight - 1;
end;

rule "all scenes returned"
  all_done()
==>
begin
end;

-- Properties

invariant "later scene's tile waits for the earlier scene's"
  forall t : TagId do forall u : TagId do forall i : TileId do
    (older(t, u) & !tags[t].oversize & !tags[u].oversize & tags[u].phase[i] != UNWALKED)
      -> tags[t].phase[i] = WRITTEN
  endforall endforall endforall;

invariant "a tile out is in exactly one place"
  forall t : TagId do forall i : TileId do
    (tags[t].live & !tags[t].oversize)
      -> (copies(t, i) = (tags[t].phase[i] = OUT ? 1 : 0))
  endforall endforall;

invariant "bitmap holds exactly the tiles not yet written"
  forall t : TagId do forall i : TileId do
    (tags[t].live & !tags[t].oversize)
      -> (tags[t].bit[i] = (tags[t].phase[i] = OUT | tags[t].phase[i] = RETURNED))
  endforall endforall;

invariant "outstanding count matches the tiles not yet written"
  forall t : TagId do
    tags[t].live -> tags[t].outstanding = unwritten(t)
  endforall;

invariant "free tag is clean"
  forall t : TagId do forall i : TileId do
    !tags[t].live -> (!tags[t].bit[i] & !tags[t].pending[i])
  endforall endforall;

invariant "no clear pending after retirement"
  forall t : TagId do forall i : TileId do
    tags[t].pending[i] -> (tags[t].live & !tags[t].retired)
  endforall endforall;

cover "walker holds a tile back"
  walking & held_back();

liveness "every scene returns its ring tail"
  all_done();
