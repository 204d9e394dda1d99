-- UPC accumulate pipeline

const
  -- sizing and the distances derived from the write edge
  LANES: 16;
  BEAT_CYCLES: 16 / LANES;
  WRITE_EDGE: 7 + BEAT_CYCLES;
  FORWARD_FIRST: 2;
  FORWARD_LAST: WRITE_EDGE - 3;
  SAME_BANK_REFUSE: WRITE_EDGE - 2;
  HISTORY_LAST: WRITE_EDGE + 1;
  SELECT_EDGE: 4;
  SUM_EDGE: 6;
  DEPTH: HISTORY_LAST + BEAT_CYCLES - 1;

  -- smallest size at which requests collide
  TILES: 2;
  TOKENS: 2;
  CHUNKS: 2;
  WORDS: TOKENS * CHUNKS;
  FILL_BEATS: 3;
  VALUES: 2;
  BUFFER: 1;

type
  tile_t: 0..TILES-1;
  token_t: 0..TOKENS-1;
  chunk_t: 0..CHUNKS-1;
  count_t: 0..TOKENS;
  word_t: 0..WORDS;
  value_t: 0..VALUES-1;
  half_t: 0..BEAT_CYCLES-1;
  slot_t: 1..DEPTH;
  distance_t: 0..FORWARD_LAST;
  credit_t: 0..BUFFER;

  -- ordinal: the watched word's value once this beat is added
  beat_t: record
    valid: boolean;
    watched: boolean;
    tile: tile_t;
    token: token_t;
    chunk: chunk_t;
    last: boolean;
    forward: distance_t;
    ordinal: value_t;
  end;

  operation_t: enum { IDLE, ACCUMULATE_READ, DRAIN_READ, WRITE_SUM, WRITE_ZERO };

  command_t: record
    operation: operation_t;
    watched: boolean;
    tile: tile_t;
    token: token_t;
  end;

  bank_commands_t: array[chunk_t] of command_t;

var
  -- word whose data is followed
  watched: record
    tile: tile_t;
    token: token_t;
    chunk: chunk_t;
  end;

  -- input register, issue register, pipeline and banks
  fill_tile: tile_t;
  entry: beat_t;
  issuing: beat_t;
  pipe: array[slot_t] of beat_t;
  command: bank_commands_t;
  memory: value_t;

  -- tile ownership
  pending: array[tile_t] of boolean;
  full: array[tile_t] of boolean;
  limit: array[tile_t] of count_t;
  next_drain: tile_t;

  -- drain and output buffer
  drain: record
    active: boolean;
    tile: tile_t;
    tokens: count_t;
    read: word_t;
    zero: word_t;
  end;
  held: credit_t;

  -- reference for the watched word
  accepted: value_t;
  fill_beats: 0..FILL_BEATS-1;
  expected: record
    count: 0..2;
    entry: array[0..1] of value_t;
  end;

function watches(tile: tile_t; token: token_t; chunk: chunk_t): boolean;
begin
  return tile = watched.tile & token = watched.token & chunk = watched.chunk;
end;

function word_token(word: word_t): token_t;
begin
  return word / CHUNKS;
end;

function word_chunk(word: word_t): chunk_t;
begin
  return word % CHUNKS;
end;

function previous(value: value_t): value_t;
begin
  return (value + VALUES - 1) % VALUES;
end;

-- Acceptance, from the registers and the offered token and chunk. The beat in the input register issues
-- one edge ahead of the offered beat, and the beat at stage k issues k + 2 edges ahead.
function ready(): boolean;
begin
  return BEAT_CYCLES = 1 | !entry.valid;
end;

function same_word_ahead(token: token_t; chunk: chunk_t): boolean;
begin
  return entry.valid
       & entry.tile = fill_tile
       & entry.token = token
       & entry.chunk = chunk;
end;

function same_bank_at_write(chunk: chunk_t): boolean;
begin
  return pipe[SAME_BANK_REFUSE - 2].valid & pipe[SAME_BANK_REFUSE - 2].chunk = chunk;
end;

function not_released(token: token_t): boolean;
begin
  return token >= limit[fill_tile];
end;

function refused(token: token_t; chunk: chunk_t): boolean;
begin
  return same_word_ahead(token, chunk) | same_bank_at_write(chunk) | not_released(token);
end;

-- youngest match in the forward range, as the beat leaves the issue register
function forward_distance(): distance_t;
begin
  for n := FORWARD_FIRST to FORWARD_LAST do
    if pipe[n].valid & pipe[n].watched then
      return n;
    end;
  end;
  return 0;
end;

-- drain decisions
function avoided(bank: chunk_t): boolean;
begin
  return (issuing.valid & issuing.chunk = bank)
       | (pipe[WRITE_EDGE - 2].valid & pipe[WRITE_EDGE - 2].chunk = bank);
end;

function drain_starts(): boolean;
begin
  return !drain.active & pending[next_drain] & full[next_drain];
end;

function drain_reads(): boolean;
begin
  return drain.active
       & drain.read < drain.tokens * CHUNKS
       & held < BUFFER
       & !avoided(word_chunk(drain.read));
end;

function drain_zeroes(): boolean;
begin
  return drain.active
       & drain.zero < WORDS
       & (drain.zero < drain.read | drain.zero >= drain.tokens * CHUNKS)
       & !avoided(word_chunk(drain.zero))
       & !(drain_reads() & word_chunk(drain.read) = word_chunk(drain.zero));
end;

-- offered beat right after an in_end beat, or after two in a row
function just_ended(): boolean;
begin
  if BEAT_CYCLES = 1 then
    return entry.valid & entry.last;
  else
    return issuing.valid & issuing.last;
  end;
end;

function ended_back_to_back(): boolean;
begin
  if BEAT_CYCLES = 1 then
    return entry.valid & entry.last & issuing.valid & issuing.last;
  else
    return issuing.valid & issuing.last & pipe[2].valid & pipe[2].last;
  end;
end;

procedure claim(var next: bank_commands_t; bank: chunk_t; operation: operation_t; watched: boolean);
begin
  assert next[bank].operation = IDLE "bank gets two commands in one cycle";
  next[bank].operation := operation;
  next[bank].watched := watched;
end;

procedure claim_drain(var next: bank_commands_t; word: word_t; operation: operation_t);
begin
  claim(next, word_chunk(word), operation, watches(drain.tile, word_token(word), word_chunk(word)));
  next[word_chunk(word)].tile := drain.tile;
  next[word_chunk(word)].token := word_token(word);
end;

-- An in_end beat ends its tile when it is accepted: the tile waits to drain and takes no beat until its
-- drain releases the token.
procedure end_tile(tile: tile_t);
begin
  assert !pending[tile] "in_end on a tile whose drain is pending";
  pending[tile] := true;
  full[tile] := false;
  limit[tile] := 0;
end;

procedure clear_beat(var beat: beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

-- drop what a beat no longer needs, from the issue register (slot 0) on
procedure trim(var beat: beat_t; slot: 0..DEPTH);
begin
  if beat.valid then
    if beat.watched then
      if slot >= SELECT_EDGE + BEAT_CYCLES then
        undefine beat.forward;
      end;
      if slot >= WRITE_EDGE then
        undefine beat.last;
      end;
    else
      undefine beat.token;
      if !beat.last then
        undefine beat.tile;
      end;
      if slot >= WRITE_EDGE then
        clear_beat(beat);
      end;
    end;
  end;
end;

-- Tile 1 is not watched, because every state seen with a watched word on tile 1 is the mirror image of one
-- that is reached with tile 0, once the first fill of tile 0 has drained.
ruleset token: token_t; chunk: chunk_t do
  startstate "watch one word"
  begin
    watched.tile := 0;
    watched.token := token;
    watched.chunk := chunk;

    fill_tile := 0;
    clear_beat(entry);
    clear_beat(issuing);
    for s: slot_t do
      clear_beat(pipe[s]);
    end;
    for b: chunk_t do
      undefine command[b];
      command[b].operation := IDLE;
    end;
    memory := 0;

    for t: tile_t do
      pending[t] := false;
      full[t] := false;
      limit[t] := TOKENS;
    end;
    next_drain := 0;

    undefine drain;
    drain.active := false;
    held := 0;

    accepted := 0;
    fill_beats := 0;
    undefine expected;
    expected.count := 0;
  end;
end;

-- One rule is one clock edge. The parameters are the inputs before the edge: the offered beat, out_ready
-- while a word is offered, and the token count that a drain starting at this edge samples.
ruleset offer: boolean; token: token_t; chunk: chunk_t; last: boolean; take: boolean; tokens: 1..TOKENS do
  rule "clock"
    (offer & ready() & (last | fill_beats < FILL_BEATS - 1)
     | !offer & token = 0 & chunk = 0 & !last)
    & (!take | held > 0)
    & (tokens = TOKENS | drain_starts())
  ==>
  var
    accept: boolean;
    issue: boolean;
    forward: distance_t;
    starting: boolean;
    finishing: boolean;
    read: boolean;
    zero: boolean;
    next: bank_commands_t;
    slot: slot_t;
  begin
    -- decide from the registers and the offered header
    assert BEAT_CYCLES = 1 | !issuing.valid | !pipe[1].valid "beat at edge 0 during the second cycle of a beat";
    accept := offer & !refused(token, chunk);
    assert !accept | !pending[fill_tile] "beat accepted into a tile that waits to drain";
    issue := issuing.valid;
    forward := 0;
    if issue then
      forward := forward_distance();
    end;
    starting := drain_starts();
    finishing := false;
    read := drain_reads();
    zero := drain_zeroes();

    -- An edge that changes nothing while a beat is refused or a drain waits, with the output buffer empty,
    -- repeats forever, because the engine then holds nothing that a later edge could move.
    if !accept & !entry.valid & !issue & !read & !zero & !starting & held = 0
       & (offer | drain.active | pending[0] | pending[1])
       & (forall b: chunk_t do command[b].operation = IDLE end)
       & (forall s: slot_t do !pipe[s].valid end)
    then
      error "deadlock, a beat is refused or a drain waits and nothing moves";
    end;

    cover "refused, same word one edge ahead (16 lanes only)"
      BEAT_CYCLES = 2 | (offer & same_word_ahead(token, chunk));
    cover "refused, same bank at the write" offer & same_bank_at_write(chunk);
    cover "refused, token of a tile that waits to drain" offer & not_released(token) & pending[fill_tile];
    cover "refused, token that the running drain has not released"
      offer & not_released(token) & !pending[fill_tile] & drain.active & drain.tile = fill_tile;
    cover "in_end accepted on a tile that is still draining"
      accept & last & drain.active & drain.tile = fill_tile;
    cover "drain uses the bank of a beat refused for its token"
      offer & not_released(token)
      & ((read & word_chunk(drain.read) = chunk) | (zero & word_chunk(drain.zero) = chunk));
    cover "DR-11, refused right after an in_end beat, output stalled"
      offer & not_released(token) & just_ended()
      & drain.active & drain.tile = fill_tile & held = BUFFER & !take;
    cover "DR-12, refused right after back-to-back in_end beats"
      offer & not_released(token) & ended_back_to_back() & pending[fill_tile];

    -- commands for the next edge
    for b: chunk_t do
      undefine next[b];
      next[b].operation := IDLE;
    end;
    if issue then
      claim(next, issuing.chunk, ACCUMULATE_READ, issuing.watched);
    end;
    alias writer: pipe[WRITE_EDGE - 2] do
      if writer.valid then
        claim(next, writer.chunk, WRITE_SUM, writer.watched);
      end;
    end;
    if read then
      claim_drain(next, drain.read, DRAIN_READ);
    end;
    if zero then
      claim_drain(next, drain.zero, WRITE_ZERO);
    end;

    -- execute the bank commands
    for b: chunk_t do
      alias current: command[b] do
        switch current.operation
        case ACCUMULATE_READ:
          alias reader: pipe[1] do
            assert reader.valid & reader.chunk = b & reader.watched = current.watched "read command without its beat";
            if current.watched & reader.forward = 0 then
              assert memory = previous(reader.ordinal) "beat read a stale accumulator";
            end;
          end;
        case DRAIN_READ:
          if current.watched then
            assert expected.count > 0 "drain read of a word that was never ended";
            assert memory = expected.entry[0] "drain read a word that differs from the sum of its beats";
          end;
        case WRITE_SUM:
          alias writer: pipe[WRITE_EDGE - 1] do
            assert writer.valid & writer.chunk = b & writer.watched = current.watched "write command without its beat";
            if current.watched then
              memory := writer.ordinal;
            end;
          end;
        case WRITE_ZERO:
          if current.watched then
            assert expected.count > 0 "zero-write of a word that was never ended";
            memory := 0;
            if expected.count = 2 then
              expected.entry[0] := expected.entry[1];
            else
              undefine expected.entry[0];
            end;
            undefine expected.entry[1];
            expected.count := expected.count - 1;
          end;
          if b = CHUNKS - 1 then
            if !pending[current.tile] then
              assert limit[current.tile] = current.token "acceptance limit skipped a token";
              limit[current.tile] := current.token + 1;
            end;
            if current.token = TOKENS - 1 then
              assert drain.active & drain.tile = current.tile "drain finished twice";
              finishing := true;
            end;
          end;
        else
        end;
      end;
    end;

    -- select forwarded sums, one half per cycle
    for h: half_t do
      slot := SELECT_EDGE + h;
      alias beat: pipe[slot] do
        if beat.valid then
          if beat.watched & beat.forward != 0 then
            cover "forward from the first distance" beat.forward = FORWARD_FIRST;
            cover "forward from the last distance" beat.forward = FORWARD_LAST;
            assert slot + beat.forward >= SUM_EDGE + h "forwarded sum is not ready";
            assert slot + beat.forward - h <= HISTORY_LAST "forwarded sum is past the history";
            alias source: pipe[slot + beat.forward] do
              assert source.valid & source.watched "forwarded sum belongs to another word";
              assert source.ordinal = previous(beat.ordinal) "forwarded sum is not the previous beat's";
            end;
          end;
        end;
      end;
    end;

    -- tile full when the in_end write lands
    alias writer: pipe[WRITE_EDGE - 1] do
      if writer.valid then
        if writer.last then
          assert pending[writer.tile] & !full[writer.tile] "tile full without a pending in_end";
          full[writer.tile] := true;
        end;
      end;
    end;

    -- advance the pipeline
    for s := DEPTH to 2 by -1 do
      pipe[s] := pipe[s - 1];
      trim(pipe[s], s);
    end;
    clear_beat(pipe[1]);
    if issue then
      pipe[1] := issuing;
      if issuing.watched then
        pipe[1].forward := forward;
      end;
      trim(pipe[1], 1);
    end;
    issuing := entry;
    trim(issuing, 0);
    clear_beat(entry);

    -- drain sequencing
    if finishing then
      undefine drain;
      drain.active := false;
    end;
    if starting then
      assert limit[next_drain] = 0 "drain starts on a released tile";
      drain.active := true;
      drain.tile := next_drain;
      drain.tokens := tokens;
      drain.read := 0;
      drain.zero := 0;
      pending[next_drain] := false;
      full[next_drain] := false;
      next_drain := 1 - next_drain;
    end;
    if read then
      drain.read := drain.read + 1;
    end;
    if zero then
      drain.zero := drain.zero + 1;
    end;
    if take then
      held := held - 1;
    end;
    if read then
      held := held + 1;
    end;
    command := next;

    -- accept the offered beat into the input register
    if accept then
      entry.valid := true;
      entry.watched := watches(fill_tile, token, chunk);
      entry.tile := fill_tile;
      entry.token := token;
      entry.chunk := chunk;
      entry.last := last;
      fill_beats := last ? 0 : fill_beats + 1;
      if entry.watched then
        accepted := (accepted + 1) % VALUES;
        entry.ordinal := accepted;
      end;
      if last then
        if fill_tile = watched.tile then
          assert expected.count < 2 "more ended fills than the reference holds";
          expected.entry[expected.count] := accepted;
          expected.count := expected.count + 1;
          accepted := 0;
        end;
        end_tile(fill_tile);
        fill_tile := 1 - fill_tile;
      end;
    end;
  end;
end;
