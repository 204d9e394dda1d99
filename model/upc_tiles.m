-- UPC tile and drain messages

const
  TILES: 2;
  TOKENS: 2;
  WORD_BEATS: 2;
  PIPELINE: 3;
  CHANNEL: 2;
  BUFFER: 2;
  ENDED_FILLS: 5;

type
  tile_t: 0..TILES-1;
  token_t: 0..TOKENS-1;
  count_t: 0..TOKENS;
  beats_t: 0..WORD_BEATS;
  fill_t: 0..ENDED_FILLS;
  pipeline_t: 0..PIPELINE;
  channel_t: 0..CHANNEL;
  buffer_t: 0..BUFFER;

  -- the OLDER states still run the drain of the fill before
  tile_state_t: enum { FREE, DRAINING, ENDED, FULL, ENDED_OLDER, FULL_OLDER };

  beat_t: record
    tile: tile_t;
    token: token_t;
    last: boolean;
    generation: boolean;
  end;

  word_t: record
    beats: beats_t;
    generation: boolean;
  end;

  message_kind_t: enum { RELEASED, DONE };

  message_t: record
    kind: message_kind_t;
    tile: tile_t;
    count: count_t;
  end;

  output_t: record
    token: token_t;
    last: boolean;
    beats: beats_t;
  end;

  ended_fill_t: record
    tile: tile_t;
    generation: boolean;
    tokens: count_t;
    beats: array[token_t] of beats_t;
  end;

var
  -- row input and issue
  fill_tile: tile_t;
  generation: array[tile_t] of boolean;
  waiting: record
    valid: boolean;
    beat: beat_t;
  end;
  pipeline: record
    count: pipeline_t;
    entry: array[0..PIPELINE-1] of beat_t;
  end;
  accumulator: array[tile_t] of array[token_t] of word_t;

  -- tile control
  tile_state: array[tile_t] of tile_state_t;
  limit: array[tile_t] of count_t;
  next_drain: tile_t;
  drain_busy: boolean;

  -- drain
  drain: record
    busy: boolean;
    tile: tile_t;
    generation: boolean;
    tokens: count_t;
    read: count_t;
    zeroed: count_t;
  end;
  channel: record
    count: channel_t;
    entry: array[0..CHANNEL-1] of message_t;
  end;
  output: record
    count: buffer_t;
    entry: array[0..BUFFER-1] of output_t;
  end;

  -- reference
  accepted: array[token_t] of beats_t;
  ended: record
    count: fill_t;
    entry: array[0..ENDED_FILLS-1] of ended_fill_t;
  end;
  received: count_t;

function may_accept(token: token_t): boolean;
begin
  return token < limit[fill_tile];
end;

function first_unstarted(): fill_t;
begin
  for i: 0..ENDED_FILLS-1 do
    if i < ended.count then
      if ended.entry[i].tokens = 0 then
        return i;
      end;
    end;
  end;
  return ENDED_FILLS;
end;

-- receive in_end accepted
procedure receive_end(tile: tile_t);
begin
  switch tile_state[tile]
  case FREE:
    tile_state[tile] := ENDED;
  case DRAINING:
    tile_state[tile] := ENDED_OLDER;
  else
    error "in_end accepted on a tile whose drain is pending";
  end;
  limit[tile] := 0;
end;

-- receive tile full
procedure receive_full(tile: tile_t);
begin
  switch tile_state[tile]
  case ENDED:
    tile_state[tile] := FULL;
  case ENDED_OLDER:
    tile_state[tile] := FULL_OLDER;
  else
    error "tile full without a pending in_end";
  end;
end;

-- receive tokens released
procedure receive_released(tile: tile_t; count: count_t);
begin
  switch tile_state[tile]
  case DRAINING:
    assert count = limit[tile] + 1 "acceptance limit skipped a token";
    limit[tile] := count;
  case ENDED_OLDER, FULL_OLDER:
    -- The earlier drain keeps zeroing, but the new fill must wait for its own drain, so the limit stays at 0.
  else
    error "tokens released on a tile that is not draining";
  end;
end;

-- receive drain done
procedure receive_done(tile: tile_t);
begin
  assert drain_busy "drain done while no drain runs";
  drain_busy := false;
  switch tile_state[tile]
  case DRAINING:
    tile_state[tile] := FREE;
    limit[tile] := TOKENS;
  case ENDED_OLDER:
    tile_state[tile] := ENDED;
  case FULL_OLDER:
    tile_state[tile] := FULL;
  else
    error "drain done on a tile that is not draining";
  end;
end;

procedure send(kind: message_kind_t; tile: tile_t; count: count_t);
begin
  assert channel.count < CHANNEL "message channel overflow";
  channel.entry[channel.count].kind := kind;
  channel.entry[channel.count].tile := tile;
  if kind = RELEASED then
    channel.entry[channel.count].count := count;
  end;
  channel.count := channel.count + 1;
end;

startstate
begin
  fill_tile := 0;
  for t: tile_t do
    generation[t] := false;
    tile_state[t] := FREE;
    limit[t] := TOKENS;
    for x: token_t do
      accumulator[t][x].beats := 0;
      undefine accumulator[t][x].generation;
    end;
  end;
  waiting.valid := false;
  undefine waiting.beat;
  pipeline.count := 0;
  undefine pipeline.entry;
  next_drain := 0;
  drain_busy := false;
  drain.busy := false;
  undefine drain.tile;
  undefine drain.generation;
  undefine drain.tokens;
  undefine drain.read;
  undefine drain.zeroed;
  channel.count := 0;
  undefine channel.entry;
  output.count := 0;
  undefine output.entry;
  for x: token_t do
    accepted[x] := 0;
  end;
  ended.count := 0;
  undefine ended.entry;
  received := 0;
end;

-- The beat takes its tile at acceptance, and an in_end beat ends that tile there, because the next beat
-- offered already belongs to the other tile.
procedure enter_tile();
begin
  alias beat: waiting.beat do
    beat.tile := fill_tile;
    beat.generation := generation[fill_tile];
    if beat.last then
      receive_end(fill_tile);
      generation[fill_tile] := !generation[fill_tile];
      fill_tile := 1 - fill_tile;
    end;
  end;
end;

-- move the input register's beat into the pipeline
procedure issue();
begin
  assert pipeline.count < PIPELINE "pipeline overflow";
  pipeline.entry[pipeline.count] := waiting.beat;
  pipeline.count := pipeline.count + 1;
  waiting.valid := false;
  undefine waiting.beat;
end;

-- Accept a beat below the limit of the fill tile. The beat in the input register issues at the same edge,
-- so a beat can be accepted while an in_end beat ahead of it has not yet issued.
ruleset token: token_t; last: boolean do
  rule "accept beat"
    (!waiting.valid | pipeline.count < PIPELINE)
    & accepted[token] < WORD_BEATS
    & may_accept(token)
  ==>
  begin
    if waiting.valid then
      issue();
    end;
    waiting.valid := true;
    waiting.beat.token := token;
    waiting.beat.last := last;
    enter_tile();

    accepted[token] := accepted[token] + 1;
    if last then
      assert ended.count < ENDED_FILLS "more ended fills than the reference holds";
      ended.entry[ended.count].tile := waiting.beat.tile;
      ended.entry[ended.count].generation := waiting.beat.generation;
      ended.entry[ended.count].tokens := 0;
      for x: token_t do
        ended.entry[ended.count].beats[x] := accepted[x];
        accepted[x] := 0;
      end;
      ended.count := ended.count + 1;
    end;
  end;
end;

-- issue without a new beat
rule "issue beat"
  waiting.valid
  & pipeline.count < PIPELINE
==>
begin
  issue();
end;

-- land the oldest write
rule "write lands"
  pipeline.count > 0
==>
var
  beat: beat_t;
begin
  beat := pipeline.entry[0];
  for i: 0..PIPELINE-2 do
    pipeline.entry[i] := pipeline.entry[i + 1];
  end;
  undefine pipeline.entry[PIPELINE - 1];
  pipeline.count := pipeline.count - 1;

  alias word: accumulator[beat.tile][beat.token] do
    if word.beats > 0 then
      assert word.generation = beat.generation "beat merged into a word of an earlier fill";
    end;
    assert word.beats < WORD_BEATS "word holds more beats than were sent";
    word.beats := word.beats + 1;
    word.generation := beat.generation;
  end;

  if beat.last then
    receive_full(beat.tile);
  end;
end;

-- start the oldest full tile
ruleset tokens: 1..TOKENS do
  rule "start drain"
    !drain_busy
    & (tile_state[next_drain] = FULL)
  ==>
  var
    fill: fill_t;
  begin
    fill := first_unstarted();
    assert fill < ENDED_FILLS "drain started without an ended fill";
    assert ended.entry[fill].tile = next_drain "drains out of in_end order";
    ended.entry[fill].tokens := tokens;

    assert !drain.busy "drain started while the drain runs";
    drain.busy := true;
    drain.tile := next_drain;
    drain.generation := ended.entry[fill].generation;
    drain.tokens := tokens;
    drain.read := 0;
    drain.zeroed := 0;

    tile_state[next_drain] := DRAINING;
    limit[next_drain] := 0;
    drain_busy := true;
    next_drain := 1 - next_drain;
  end;
end;

-- read one token out
rule "drain read"
  drain.busy
  & drain.read < drain.tokens
  & output.count < BUFFER
==>
begin
  alias word: accumulator[drain.tile][drain.read] do
    if word.beats > 0 then
      assert word.generation = drain.generation "drain read a word of the next fill";
    end;
    output.entry[output.count].token := drain.read;
    output.entry[output.count].last := drain.read = drain.tokens - 1;
    output.entry[output.count].beats := word.beats;
  end;
  output.count := output.count + 1;
  drain.read := drain.read + 1;
end;

-- zero one token and release it
rule "drain zero"
  drain.busy
  & drain.zeroed < TOKENS
  & (drain.zeroed < drain.read | drain.zeroed >= drain.tokens)
  & channel.count < CHANNEL
==>
begin
  alias word: accumulator[drain.tile][drain.zeroed] do
    if word.beats > 0 then
      assert word.generation = drain.generation "zero-write lost a beat of the next fill";
    end;
    word.beats := 0;
    undefine word.generation;
  end;
  drain.zeroed := drain.zeroed + 1;
  send(RELEASED, drain.tile, drain.zeroed);
end;

-- finish the drain
rule "drain done"
  drain.busy
  & drain.zeroed = TOKENS
  & channel.count < CHANNEL
==>
begin
  send(DONE, drain.tile, 0);
  drain.busy := false;
  undefine drain.tile;
  undefine drain.generation;
  undefine drain.tokens;
  undefine drain.read;
  undefine drain.zeroed;
end;

-- deliver the oldest drain message
rule "deliver message"
  channel.count > 0
==>
var
  message: message_t;
begin
  message := channel.entry[0];
  for i: 0..CHANNEL-2 do
    channel.entry[i] := channel.entry[i + 1];
  end;
  undefine channel.entry[CHANNEL - 1];
  channel.count := channel.count - 1;

  if message.kind = RELEASED then
    receive_released(message.tile, message.count);
  else
    receive_done(message.tile);
  end;
end;

-- take one output beat
rule "take output"
  output.count > 0
==>
var
  beat: output_t;
begin
  beat := output.entry[0];
  for i: 0..BUFFER-2 do
    output.entry[i] := output.entry[i + 1];
  end;
  undefine output.entry[BUFFER - 1];
  output.count := output.count - 1;

  assert ended.count > 0 "output beat without an ended fill";
  alias fill: ended.entry[0] do
    assert fill.tokens > 0 "output beat before its drain started";
    assert beat.token = received "output tokens out of order";
    assert beat.beats = fill.beats[beat.token] "output word differs from the sum of its beats";
    assert beat.last = (beat.token = fill.tokens - 1) "out_end on the wrong beat";
  end;

  if beat.last then
    for i: 0..ENDED_FILLS-2 do
      ended.entry[i] := ended.entry[i + 1];
    end;
    undefine ended.entry[ENDED_FILLS - 1];
    ended.count := ended.count - 1;
    received := 0;
  else
    received := received + 1;
  end;
end;

-- properties
liveness "every ended fill is sent out"
  ended.count = 0 & !drain.busy & channel.count = 0 & pipeline.count = 0 & !waiting.valid;

cover "in_end on a tile that is still draining"
  tile_state[0] = ENDED_OLDER | tile_state[1] = ENDED_OLDER;

cover "both tiles wait behind a running drain"
  drain.busy & tile_state[drain.tile] = FULL_OLDER & tile_state[1 - drain.tile] = FULL;

cover "beat refused, its token not yet released"
  tile_state[fill_tile] = DRAINING & limit[fill_tile] < TOKENS;

cover "beat refused, its tile waits to drain behind the other tile"
  tile_state[fill_tile] = FULL & drain.busy & drain.tile != fill_tile;

cover "DR-11, in_end beat not yet issued, the next beat's tile not released"
  waiting.valid & waiting.beat.last & tile_state[fill_tile] = DRAINING & limit[fill_tile] < TOKENS;

cover "DR-12, two in_end beats in a row, the next beat's tile waits to drain"
  waiting.valid & waiting.beat.last & tile_state[fill_tile] = ENDED
  & exists i: 0..PIPELINE-1 do i + 1 = pipeline.count & pipeline.entry[i].last end;
