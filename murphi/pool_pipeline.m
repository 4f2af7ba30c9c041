-- ============================================================================
-- pool_pipeline.m : pool pipeline of one SRAM bank, cycle by cycle
-- ============================================================================

-- ---- sizes
-- The watermarks follow the RTL rule for CACHE_SIZE = 4 (fill at or below
-- CACHE_SIZE / 2 - 1, spill at or above CACHE_SIZE / 2 + 2). Six handles are
-- the fewest that put two words in the SRAM, and a seventh token lets a
-- release reach a full pool.
const
  POOLS        : 3;
  CACHE_SIZE   : 4;
  FILL_LEVEL   : 1;
  SPILL_LEVEL  : 4;
  WORDS        : 2;
  CAPACITY     : 6;
  TOKENS       : 7;
  ACQUIRE_WAIT : POOLS + 1;
  RELEASE_WAIT : POOLS;

  -- PAIRED_KEPT true is the rule as built: a release paired with an acquire
  -- to the same pool is pushed and popped even when the pool is full. False
  -- drops every release to a full pool before the acquire is served.
  PAIRED_KEPT  : true;

type
  pool_t   : 0..POOLS - 1;
  choice_t : 0..POOLS;
  token_t  : scalarset(TOKENS);
  count_t  : 0..CACHE_SIZE;
  words_t  : 0..WORDS;
  held_t   : 0..CAPACITY + 1;
  wait_t   : 0..ACQUIRE_WAIT;

  word_t : record
    low  : token_t;
    high : token_t;
  end;

  pool_state_t : record
    cache     : array [0..CACHE_SIZE - 1] of token_t;
    cached    : count_t;
    ram       : array [0..WORDS - 1] of word_t;
    words     : words_t;
    reference : array [0..CAPACITY] of token_t;
    held      : held_t;
  end;

-- ---- state
-- reference and held are the ghost stack of each pool, bottom at entry 0.
-- The ghost takes the push of a paired cycle before its pop, so it has one
-- entry above the capacity.
-- fill_data stands for the SRAM read data of a fill that lands at the next
-- edge. A choice of POOLS means no request.
var
  pool             : array [pool_t] of pool_state_t;
  fill_valid       : boolean;
  fill_pool        : pool_t;
  fill_data        : word_t;
  round_robin      : pool_t;

  acquire_valid    : boolean;
  acquire_pool     : pool_t;
  acquire_wait     : wait_t;

  release_valid    : boolean;
  release_pool     : pool_t;
  release_token    : token_t;
  release_wait     : wait_t;

  response_valid   : boolean;
  response_success : boolean;
  response_token   : token_t;

  outside          : array [token_t] of boolean;

-- ---- pool status
function landing(p : pool_t) : 0..1;
begin
  if fill_valid then
    if fill_pool = p then
      return 1;
    endif;
  endif;
  return 0;
end;

function reserved(p : pool_t) : 0..CACHE_SIZE + 2;
begin
  return pool[p].cached + 2 * landing(p);
end;

function free_count(p : pool_t) : 0..CACHE_SIZE + 2 * WORDS + 2;
begin
  return pool[p].cached + 2 * pool[p].words + 2 * landing(p);
end;

function stalled(p : pool_t) : boolean;
begin
  return pool[p].cached = 0 & (pool[p].words > 0 | landing(p) = 1);
end;

function blocked(p : pool_t) : boolean;
begin
  return reserved(p) >= CACHE_SIZE;
end;

function fill_needed(p : pool_t) : boolean;
begin
  return reserved(p) <= FILL_LEVEL & pool[p].words > 0;
end;

function spill_needed(p : pool_t) : boolean;
begin
  return pool[p].cached >= SPILL_LEVEL;
end;

-- ---- request acceptance
function acquire_accepted() : boolean;
begin
  if acquire_valid then
    return !stalled(acquire_pool);
  endif;
  return false;
end;

function release_accepted() : boolean;
begin
  if release_valid then
    return !blocked(release_pool);
  endif;
  return false;
end;

-- ---- checks
function stack_matches(p : pool_t) : boolean;
var
  k : 0..CAPACITY + CACHE_SIZE + 2;
begin
  k := 0;

  for w : 0..WORDS - 1 do
    if w < pool[p].words then
      if k + 1 >= pool[p].held then
        return false;
      endif;
      if pool[p].reference[k] != pool[p].ram[w].low | pool[p].reference[k + 1] != pool[p].ram[w].high then
        return false;
      endif;
      k := k + 2;
    endif;
  endfor;

  if landing(p) = 1 then
    if k + 1 >= pool[p].held then
      return false;
    endif;
    if pool[p].reference[k] != fill_data.low | pool[p].reference[k + 1] != fill_data.high then
      return false;
    endif;
    k := k + 2;
  endif;

  for i := CACHE_SIZE - 1 to 0 by -1 do
    if i < pool[p].cached then
      if k >= pool[p].held then
        return false;
      endif;
      if pool[p].reference[k] != pool[p].cache[i] then
        return false;
      endif;
      k := k + 1;
    endif;
  endfor;

  return k = pool[p].held;
end;

function copies(t : token_t) : 0..TOKENS * (CAPACITY + 4);
var
  n : 0..TOKENS * (CAPACITY + 4);
begin
  n := 0;

  if outside[t] then
    n := n + 1;
  endif;

  if release_valid then
    if release_token = t then
      n := n + 1;
    endif;
  endif;

  if response_valid then
    if response_success then
      if response_token = t then
        n := n + 1;
      endif;
    endif;
  endif;

  if fill_valid then
    if fill_data.low = t then
      n := n + 1;
    endif;
    if fill_data.high = t then
      n := n + 1;
    endif;
  endif;

  for p : pool_t do
    for i : 0..CACHE_SIZE - 1 do
      if i < pool[p].cached then
        if pool[p].cache[i] = t then
          n := n + 1;
        endif;
      endif;
    endfor;
    for w : 0..WORDS - 1 do
      if w < pool[p].words then
        if pool[p].ram[w].low = t then
          n := n + 1;
        endif;
        if pool[p].ram[w].high = t then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;

  return n;
end;

-- ---- reset
startstate "reset"
begin
  for p : pool_t do
    undefine pool[p];
    pool[p].cached := 0;
    pool[p].words  := 0;
    pool[p].held   := 0;
  endfor;

  fill_valid := false;
  undefine fill_pool;
  undefine fill_data;
  round_robin := 0;

  acquire_valid := false;
  undefine acquire_pool;
  acquire_wait := 0;

  release_valid := false;
  undefine release_pool;
  undefine release_token;
  release_wait := 0;

  response_valid := false;
  undefine response_success;
  undefine response_token;

  for t : token_t do
    outside[t] := true;
  endfor;
end;

-- ---- one clock cycle
-- The rule evaluates the cycle's logic from the registers, applies the edge,
-- then loads the next requests into the request registers that are free.
ruleset next_acquire : choice_t do
ruleset next_release : choice_t do
ruleset next_token : token_t do
  rule "cycle"
    (next_acquire = POOLS | !acquire_valid | acquire_accepted()) &
    (next_release = POOLS | ((!release_valid | release_accepted()) & outside[next_token]))
  ==>
  var
    acquire_fire : boolean;
    release_fire : boolean;
    push         : array [pool_t] of boolean;
    pop          : array [pool_t] of boolean;
    paired       : boolean;
    dropped      : boolean;
    grant        : choice_t;
    candidate    : pool_t;
    fill_start   : boolean;
    spill_start  : boolean;
    current      : array [pool_t] of pool_state_t;
    depth        : 0..CACHE_SIZE + 1;
    expected     : token_t;
    spill_word   : word_t;
    next_fill    : boolean;
    next_pool    : pool_t;
    next_data    : word_t;
  begin
    -- Requests
    acquire_fire := acquire_accepted();
    release_fire := release_accepted();
    dropped := false;

    for p : pool_t do
      push[p] := false;
      pop[p]  := false;
    endfor;

    paired := false;
    if acquire_fire & release_fire then
      paired := acquire_pool = release_pool;
    endif;

    if release_fire then
      if free_count(release_pool) = CAPACITY & !(PAIRED_KEPT & paired) then
        dropped := true;
      else
        push[release_pool] := true;
      endif;
    endif;

    if acquire_fire then
      if pool[acquire_pool].cached > 0 | push[acquire_pool] then
        pop[acquire_pool] := true;
      else
        assert pool[acquire_pool].held = 0 "acquire failed on a pool that holds handles";
      endif;
    endif;

    -- Paired requests
    if paired then
      assert !dropped "release paired with an acquire was dropped";
      assert pop[acquire_pool] "acquire paired with a release failed";
    endif;

    -- Bank scheduler
    grant := POOLS;
    for k : 0..POOLS - 1 do
      candidate := (round_robin + k) % POOLS;
      if grant = POOLS & (fill_needed(candidate) | spill_needed(candidate)) then
        grant := candidate;
      endif;
    endfor;

    -- Response register, and the cores take the last response
    if response_valid then
      if response_success then
        outside[response_token] := true;
      endif;
    endif;

    response_valid := acquire_fire;
    undefine response_success;
    undefine response_token;
    if acquire_fire then
      response_success := pop[acquire_pool];
      if push[acquire_pool] then
        response_token := release_token;
      elsif pop[acquire_pool] then
        response_token := pool[acquire_pool].cache[0];
      endif;
    endif;

    -- Pool state at the edge
    current := pool;
    next_fill := false;
    undefine next_pool;
    undefine next_data;

    for p : pool_t do
      fill_start  := grant = p & fill_needed(p);
      spill_start := grant = p & spill_needed(p);
      depth := current[p].cached;

      if push[p] & !pop[p] then
        assert depth < CACHE_SIZE "release pushed into a full cache";
        for i : 1..CACHE_SIZE - 1 do
          if i <= current[p].cached then
            pool[p].cache[i] := current[p].cache[i - 1];
          endif;
        endfor;
        pool[p].cache[0] := release_token;
        depth := depth + 1;
      endif;

      if pop[p] & !push[p] then
        for i : 0..CACHE_SIZE - 2 do
          if i + 1 < current[p].cached then
            pool[p].cache[i] := current[p].cache[i + 1];
          endif;
        endfor;
        depth := depth - 1;
        undefine pool[p].cache[depth];
      endif;

      if spill_start then
        assert current[p].words < WORDS "spill beyond the pool's SRAM words";
        spill_word.low  := current[p].cache[current[p].cached - 1];
        spill_word.high := current[p].cache[current[p].cached - 2];
        pool[p].ram[current[p].words] := spill_word;
        pool[p].words := current[p].words + 1;
      endif;

      if landing(p) = 1 then
        assert depth + 2 <= CACHE_SIZE "fill lands beyond the cache";
        pool[p].cache[depth]     := fill_data.high;
        pool[p].cache[depth + 1] := fill_data.low;
      endif;

      if fill_start then
        next_fill := true;
        next_pool := p;
        next_data := current[p].ram[current[p].words - 1];
        undefine pool[p].ram[current[p].words - 1];
        pool[p].words := current[p].words - 1;
      endif;

      if spill_start then
        depth := depth - 2;
      endif;
      if landing(p) = 1 then
        depth := depth + 2;
      endif;
      pool[p].cached := depth;

      for i : 0..CACHE_SIZE - 1 do
        if i >= depth then
          undefine pool[p].cache[i];
        endif;
      endfor;

      -- Ghost stack, release first
      if push[p] then
        pool[p].reference[pool[p].held] := release_token;
        pool[p].held := pool[p].held + 1;
      endif;
      if pop[p] then
        pool[p].held := pool[p].held - 1;
        expected := pool[p].reference[pool[p].held];
        undefine pool[p].reference[pool[p].held];
        assert response_token = expected "acquire did not return the top of the stack";
      endif;
    endfor;

    fill_valid := next_fill;
    undefine fill_pool;
    undefine fill_data;
    if next_fill then
      fill_pool := next_pool;
      fill_data := next_data;
    endif;

    if grant != POOLS then
      round_robin := (grant + 1) % POOLS;
    endif;

    -- Request registers
    if dropped then
      outside[release_token] := true;
    endif;

    if acquire_valid & !acquire_fire then
      assert acquire_wait < ACQUIRE_WAIT "acquire stalled too long";
      acquire_wait := acquire_wait + 1;
    else
      acquire_wait := 0;
      acquire_valid := false;
      undefine acquire_pool;
      if next_acquire != POOLS then
        acquire_valid := true;
        acquire_pool  := next_acquire;
      endif;
    endif;

    if release_valid & !release_fire then
      assert release_wait < RELEASE_WAIT "release waited too long";
      release_wait := release_wait + 1;
    else
      release_wait := 0;
      release_valid := false;
      undefine release_pool;
      undefine release_token;
      if next_release != POOLS then
        release_valid := true;
        release_pool  := next_release;
        release_token := next_token;
        outside[next_token] := false;
      endif;
    endif;
  endrule;
endruleset;
endruleset;
endruleset;

-- ---- invariants
invariant "ownership"
  forall t : token_t do
    copies(t) = 1
  endforall;

invariant "stack order"
  forall p : pool_t do
    stack_matches(p)
  endforall;

invariant "cache reservation"
  forall p : pool_t do
    reserved(p) <= CACHE_SIZE
  endforall;

invariant "pool within capacity"
  forall p : pool_t do
    pool[p].held <= CAPACITY & free_count(p) = pool[p].held
  endforall;

invariant "no spill below a landing fill"
  forall p : pool_t do
    !(spill_needed(p) & landing(p) = 1)
  endforall;
