-- ============================================================================
-- seq_pipeline.m : sequencer check, issue and residual pipeline by cycle
-- ============================================================================

-- One rule is one clock cycle. The partners choose each cycle whether a
-- command, a residual beat or the end of a fill arrives. Sizes are cut down:
-- a macroblock takes MBB beats and the residual FIFO is one macroblock deep,
-- a strip is Hp + 1 cycles long, and each list has one window, so a half
-- misses only when it is empty or after a new-picture command. A single
-- partition is one strip of one row and a pair is two strips of two rows on
-- each list.
--
-- Left out to stay within five minutes: the issue queue has 2 entries, so
-- no command is checked while a pair is queued and no prologue is read early
-- across the end of a pair. With this queue the reservation count never
-- decides whether a fill may start, so the rule that a reserved half is not
-- filled is checked only in tile_protocol.m. A fill is one busy interval (its
-- messages are in tile_protocol.m), pops and releases lag the issue step by a
-- fixed two cycles, and a discard frees its beats in one cycle. Of the
-- command errors only a partition past MBB beats and a partition with no open
-- macroblock are modelled, and either drops the whole pair; a pair broken by
-- an error is not modelled.
--
-- Discards are queued behind the strips of their macroblock and pass down
-- the same delay as the pops, so the FIFO is freed in order.
--
-- Every cycle ends by rebasing the FIFO positions on the oldest beat and the
-- picture, generation and order bits on false. Only differences of these
-- values are ever compared, so this leaves no behaviour out, but a
-- counterexample trace shows the rebased values.

const
  MBB    : 4;
  QDEPTH : 2;
  POPD   : 2;
  RELD   : 2;
  NABS   : 12;

type
  list_t   : 0..1;
  half_t   : 0..1;
  addr_t   : 0..MBB-1;
  abs_t    : 0..NABS-1;
  beats_t  : 0..MBB;
  qidx_t   : 0..QDEPTH-1;
  qcount_t : 0..QDEPTH;
  shape_t  : 0..1;
  row_t    : 0..2;
  state_t  : enum { READY, FILLING };
  role_t   : enum { SINGLE, FIRST, SECOND, DISCARD };
  input_t  : enum { NONE, HEADER, NEW_PICTURE, PART_SINGLE, PART_PAIR };

  half_rec_t : record
    valid : boolean;
    state : state_t;
    count : 0..QDEPTH+RELD;
    gen   : boolean;
    epoch : boolean;
  end;

  entry_t : record
    role   : role_t;
    list   : list_t;
    half   : half_t;
    gen    : boolean;
    epoch  : boolean;
    shape  : shape_t;
    base   : abs_t;
    count  : beats_t;
    seq    : boolean;
  end;

  read_rec_t : record
    valid : boolean;
    list  : list_t;
    half  : half_t;
  end;

  pop_rec_t : record
    valid   : boolean;
    where   : abs_t;
    discard : beats_t;
  end;

  release_rec_t : record
    valid : boolean;
    list  : list_t;
    half  : half_t;
  end;

  fifo_rec_t : record
    held : boolean;
    pos  : abs_t;
  end;

var
  cmd         : input_t;
  cmd_list    : list_t;
  cmd_shape   : shape_t;
  cmd_part    : 0..1;

  -- check step
  epoch       : boolean;
  mb_open     : boolean;
  mb_base     : abs_t;
  mb_taken    : beats_t;
  next_seq    : boolean;
  halves      : array [list_t] of array [half_t] of half_rec_t;
  last_used   : array [list_t] of half_t;

  -- fill engine
  fill_busy   : boolean;
  fill_list   : list_t;
  fill_half   : half_t;

  -- issue queue and issue step
  queue       : array [qidx_t] of entry_t;
  queue_count : qcount_t;
  running     : boolean;
  run_entry   : qidx_t;
  run_strip   : 0..1;
  run_row     : row_t;
  early       : boolean;
  early_entry : qidx_t;
  early_strip : 0..1;
  prologue    : boolean;
  waiting     : 0..QDEPTH;
  wait_strip  : 0..1;
  done_seq    : boolean;

  -- delayed effects of issue
  reads       : array [0..1] of read_rec_t;
  releases    : array [1..RELD] of release_rec_t;
  pops        : array [1..POPD] of pop_rec_t;

  -- residual FIFO
  fifo        : array [addr_t] of fifo_rec_t;
  write_pos   : abs_t;
  free_pos    : abs_t;
  used        : beats_t;

-- ============================================================================
-- Shapes: shape 0 is one strip of one row, shape 1 two strips of two rows
-- ============================================================================

function strips_of(s : shape_t) : 1..2;
begin
  return (s = 0 ? 1 : 2);
end;

function rows_of(s : shape_t) : 1..2;
begin
  return (s = 0 ? 1 : 2);
end;

function length_of(s : shape_t) : 2..3;
begin
  return rows_of(s) + 1;
end;

function beats_of(s : shape_t) : beats_t;
begin
  return strips_of(s) * rows_of(s);
end;

function emits(e : entry_t) : boolean;
begin
  return e.role = SINGLE | e.role = SECOND;
end;

function is_free(l : list_t; h : half_t) : boolean;
begin
  return halves[l][h].count = 0 & halves[l][h].state = READY;
end;

function hit_half(l : list_t) : 0..2;
begin
  for h : half_t do
    if halves[l][h].valid then
      return h;
    end;
  end;
  return 2;
end;

-- ============================================================================
-- Strip order: single strips in order, a pair alternates first and second
-- ============================================================================

-- strip after (entry i, strip k) and whether that strip ends its command
procedure strip_after(i : qidx_t; k : 0..1; var ni : 0..QDEPTH; var nk : 0..1; var ends : boolean);
begin
  ends := false;
  if queue[i].role = FIRST then
    ni := i + 1;
    nk := k;
  elsif k + 1 < strips_of(queue[i].shape) then
    ni := (queue[i].role = SECOND ? i - 1 : i);
    nk := k + 1;
  else
    ni := i + 1;
    nk := 0;
    ends := true;
  end;
end;

function startable(i : 0..QDEPTH) : boolean;
begin
  return i < queue_count & queue[i].role != DISCARD &
         (queue[i].role != FIRST | i + 1 < queue_count);
end;

function beats_present(e : entry_t; k : 0..1) : boolean;
begin
  if !emits(e) then
    return true;
  end;
  return (write_pos - e.base + NABS) % NABS >= (k + 1) * rows_of(e.shape) &
         (write_pos - e.base + NABS) % NABS < 2 * MBB;
end;

function can_start(e : entry_t; k : 0..1) : boolean;
begin
  return halves[e.list][e.half].state = READY & beats_present(e, k);
end;

-- every read checks the half's data against the command
procedure read_row(e : entry_t; slot : 0..1);
begin
  if halves[e.list][e.half].state != READY then
    error "strip reads a filling half";
  end;
  if halves[e.list][e.half].epoch != e.epoch then
    error "strip reads data of another picture";
  end;
  reads[slot].valid := true;
  reads[slot].list  := e.list;
  reads[slot].half  := e.half;
end;

procedure retire_front();
begin
  if queue[0].role != DISCARD then
    if queue[0].seq != done_seq then
      error "commands complete out of order";
    end;
    done_seq := !done_seq;
  end;
  for i : qidx_t do
    if i < QDEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QDEPTH - 1];
  queue_count := queue_count - 1;
end;

-- ============================================================================
-- Canonical form
-- ============================================================================

-- Positions are rebased on the oldest beat, and the picture, generation and
-- order bits on false. States that differ only in these behave alike, so
-- they are stored once.
procedure normalize();
var
  shift : abs_t;
  old   : array [addr_t] of fifo_rec_t;
  refs  : boolean;
begin
  -- positions
  shift := free_pos;
  old   := fifo;
  for a : addr_t do
    fifo[a] := old[(a + shift) % MBB];
    if fifo[a].held then
      fifo[a].pos := (fifo[a].pos - shift + NABS) % NABS;
    end;
  end;
  for i : qidx_t do
    if i < queue_count then
      queue[i].base := (queue[i].base - shift + NABS) % NABS;
    end;
  end;
  for s : 1..POPD do
    if pops[s].valid then
      pops[s].where := (pops[s].where - shift + NABS) % NABS;
    end;
  end;
  mb_base   := (mb_base - shift + NABS) % NABS;
  write_pos := (write_pos - shift + NABS) % NABS;
  free_pos  := 0;

  -- picture bit
  if epoch then
    epoch := false;
    for l : list_t do
      for h : half_t do
        if !isundefined(halves[l][h].epoch) then
          halves[l][h].epoch := !halves[l][h].epoch;
        end;
      end;
    end;
    for i : qidx_t do
      if i < queue_count & queue[i].role != DISCARD then
        queue[i].epoch := !queue[i].epoch;
      end;
    end;
  end;

  -- order bit
  if done_seq then
    done_seq := false;
    next_seq := !next_seq;
    for i : qidx_t do
      if i < queue_count & queue[i].role != DISCARD then
        queue[i].seq := !queue[i].seq;
      end;
    end;
  end;

  -- generation bits and idle tags
  for l : list_t do
    for h : half_t do
      refs := false;
      for i : qidx_t do
        if i < queue_count & queue[i].role != DISCARD &
           queue[i].list = l & queue[i].half = h then
          refs := true;
          if halves[l][h].gen then
            queue[i].gen := !queue[i].gen;
          end;
        end;
      end;
      halves[l][h].gen := false;
      if !halves[l][h].valid & halves[l][h].count = 0 &
         halves[l][h].state = READY & !refs then
        undefine halves[l][h].epoch;
      end;
    end;
  end;
end;

-- ============================================================================
-- Cycle
-- ============================================================================

ruleset next_cmd : input_t; next_list : list_t; next_shape : shape_t;
        beat_in : boolean; fill_ends : boolean do
rule "cycle"
  ((next_cmd = PART_SINGLE & next_shape = 0) |
   (next_cmd = PART_PAIR & next_shape = 1) |
   (next_cmd != PART_SINGLE & next_cmd != PART_PAIR & next_list = 0 & next_shape = 0)) &
  (fill_busy | !fill_ends)
==>
var
  add      : array [list_t] of array [half_t] of 0..1;
  sub      : array [list_t] of array [half_t] of 0..1;
  l        : list_t;
  h        : 0..2;
  taken    : boolean;
  ni       : 0..QDEPTH;
  nk       : 0..1;
  ends     : boolean;
  retired  : 0..2;
  started  : boolean;
  outrow   : 0..2;
  drops    : beats_t;
  p        : pop_rec_t;
begin
  for l : list_t do
    for hh : half_t do
      add[l][hh] := 0;
      sub[l][hh] := 0;
    end;
  end;
  started := false;

  -- fill engine writes its half while busy
  if fill_busy then
    for s : 0..1 do
      if reads[s].valid & reads[s].list = fill_list & reads[s].half = fill_half then
        error "fill writes a half that is being read";
      end;
    end;
    for i : qidx_t do
      if i < queue_count & queue[i].role != DISCARD &
         queue[i].list = fill_list & queue[i].half = fill_half &
         queue[i].gen != halves[fill_list][fill_half].gen then
        error "fill writes a half reserved by an earlier command";
      end;
    end;
  end;

  -- residual FIFO pops, delayed by the pipeline
  p := pops[POPD];
  for s := POPD to 2 by -1 do
    pops[s] := pops[s - 1];
  end;
  undefine pops[1];
  pops[1].valid := false;
  pops[1].discard := 0;
  if p.valid then
    if p.where != free_pos then
      error "residual pop out of order";
    end;
    if !fifo[free_pos % MBB].held | fifo[free_pos % MBB].pos != free_pos then
      error "residual FIFO underflow";
    end;
    fifo[free_pos % MBB].held := false;
    undefine fifo[free_pos % MBB].pos;
    free_pos := (free_pos + 1) % NABS;
    used := used - 1;
  end;
  if p.discard > 0 then
    for j := 1 to MBB do
      if j <= p.discard then
        if !fifo[free_pos % MBB].held | fifo[free_pos % MBB].pos != free_pos then
          error "residual discard of a beat not present";
        end;
        fifo[free_pos % MBB].held := false;
        undefine fifo[free_pos % MBB].pos;
        free_pos := (free_pos + 1) % NABS;
        used := used - 1;
      end;
    end;
  end;

  -- reservation releases at the memory edge of the last row
  if releases[RELD].valid then
    sub[releases[RELD].list][releases[RELD].half] := 1;
  end;
  for s := RELD to 2 by -1 do
    releases[s] := releases[s - 1];
  end;
  undefine releases[1];
  releases[1].valid := false;

  reads[1] := reads[0];
  undefine reads[0];
  reads[0].valid := false;

  -- issue step
  if running then
    read_row(queue[run_entry], 0);
    if emits(queue[run_entry]) & run_row >= 1 then
      outrow := run_row - 1;
      pops[1].valid := true;
      pops[1].where := (queue[run_entry].base + run_strip * rows_of(queue[run_entry].shape) + outrow) % NABS;
    end;

    strip_after(run_entry, run_strip, ni, nk, ends);

    -- start conditions of the next strip, two cycles before the end
    if run_row = length_of(queue[run_entry].shape) - 2 & startable(ni) then
      if queue[ni].list != queue[run_entry].list & can_start(queue[ni], nk) then
        early := true;
        early_entry := ni;
        early_strip := nk;
      end;
    end;
    if early & run_row >= length_of(queue[run_entry].shape) - 2 then
      read_row(queue[early_entry], 1);
    end;

    if run_row = length_of(queue[run_entry].shape) - 1 then
      if run_strip + 1 = strips_of(queue[run_entry].shape) then
        releases[1].valid := true;
        releases[1].list  := queue[run_entry].list;
        releases[1].half  := queue[run_entry].half;
      end;
      retired := 0;
      if ends then
        retired := (queue[run_entry].role = SECOND ? 2 : 1);
        retire_front();
        if retired = 2 then
          retire_front();
        end;
      end;
      if early then
        run_entry := early_entry - retired;
        run_strip := early_strip;
        run_row   := 0;
        early := false;
        undefine early_entry;
        undefine early_strip;
      else
        running := false;
        undefine run_entry;
        undefine run_strip;
        undefine run_row;
        waiting := ni - retired;
        wait_strip := nk;
      end;
    else
      run_row := run_row + 1;
    end;

  elsif prologue then
    read_row(queue[waiting], 0);
    running := true;
    run_entry := waiting;
    run_strip := wait_strip;
    run_row := 0;
    prologue := false;
    waiting := 0;
    wait_strip := 0;

  elsif waiting < queue_count & queue[waiting].role = DISCARD then
    if (write_pos - queue[waiting].base + NABS) % NABS >= queue[waiting].count &
       (write_pos - queue[waiting].base + NABS) % NABS < 2 * MBB then
      pops[1].discard := queue[waiting].count;
      retire_front();
    end;

  elsif startable(waiting) then
    if can_start(queue[waiting], wait_strip) then
      read_row(queue[waiting], 0);
      prologue := true;
    end;
  end;

  -- check step
  taken := false;
  if cmd = HEADER | cmd = NEW_PICTURE then
    drops := (mb_open ? MBB - mb_taken : 0);
    if drops = 0 | queue_count < QDEPTH then
      if drops > 0 then
        queue[queue_count].role  := DISCARD;
        queue[queue_count].base  := (mb_base + mb_taken) % NABS;
        queue[queue_count].count := drops;
        queue_count := queue_count + 1;
      end;
      if mb_open then
        mb_base := (mb_base + MBB) % NABS;
      end;

      mb_open  := (cmd = HEADER);
      mb_taken := 0;
      if cmd = NEW_PICTURE then
        for l : list_t do
          for hh : half_t do
            halves[l][hh].valid := false;
          end;
        end;
        epoch := !epoch;
      end;
      taken := true;
    end;
  elsif cmd = PART_SINGLE | cmd = PART_PAIR then
    if !mb_open | mb_taken + beats_of(cmd_shape) > MBB then
      taken := true;
    elsif queue_count < QDEPTH then
      l := (cmd_list + cmd_part) % 2;
      h := hit_half(l);
      if h = 2 & !fill_busy then
        if is_free(l, 1 - last_used[l]) then
          h := 1 - last_used[l];
        elsif is_free(l, last_used[l]) then
          h := last_used[l];
        end;
        if h != 2 then
          halves[l][h].valid := true;
          halves[l][h].state := FILLING;
          halves[l][h].gen   := !halves[l][h].gen;
          halves[l][h].epoch := epoch;
          fill_busy := true;
          fill_list := l;
          fill_half := h;
          started   := true;
        end;
      end;
      if h != 2 then
        add[l][h] := 1;
        last_used[l] := h;
        queue[queue_count].role  := (cmd = PART_SINGLE ? SINGLE : (cmd_part = 0 ? FIRST : SECOND));
        queue[queue_count].list  := l;
        queue[queue_count].half  := h;
        queue[queue_count].gen   := halves[l][h].gen;
        queue[queue_count].epoch := epoch;
        queue[queue_count].shape := cmd_shape;
        queue[queue_count].base  := (mb_base + mb_taken) % NABS;
        queue[queue_count].seq   := next_seq;
        undefine queue[queue_count].count;
        next_seq := !next_seq;
        queue_count := queue_count + 1;
        if cmd = PART_PAIR & cmd_part = 0 then
          cmd_part := 1;
        else
          mb_taken := mb_taken + beats_of(cmd_shape);
          taken := true;
        end;
      end;
    end;
  end;

  -- reservation counters: check step adds, releases subtract, same cycle
  for l : list_t do
    for hh : half_t do
      halves[l][hh].count := halves[l][hh].count + add[l][hh] - sub[l][hh];
    end;
  end;

  -- fill ends: the partner has answered every request
  if fill_ends & fill_busy & !started then
    halves[fill_list][fill_half].state := READY;
    fill_busy := false;
    undefine fill_list;
    undefine fill_half;
  end;

  -- residual source writes when the FIFO has space
  if beat_in & used < MBB then
    if fifo[write_pos % MBB].held then
      error "residual FIFO overflow";
    end;
    fifo[write_pos % MBB].held := true;
    fifo[write_pos % MBB].pos  := write_pos;
    write_pos := (write_pos + 1) % NABS;
    used := used + 1;
  end;

  if taken | cmd = NONE then
    cmd := next_cmd;
    cmd_part := 0;
    if next_cmd = PART_SINGLE | next_cmd = PART_PAIR then
      cmd_list  := next_list;
      cmd_shape := next_shape;
    else
      undefine cmd_list;
      undefine cmd_shape;
    end;
  end;

  normalize();
end;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate "reset"
begin
  cmd := NONE;
  undefine cmd_list;
  undefine cmd_shape;
  cmd_part := 0;
  epoch    := false;
  mb_open  := false;
  mb_base  := 0;
  mb_taken := 0;
  next_seq := false;
  done_seq := false;
  for l : list_t do
    for h : half_t do
      halves[l][h].valid := false;
      halves[l][h].state := READY;
      halves[l][h].count := 0;
      halves[l][h].gen   := false;
      undefine halves[l][h].epoch;
    end;
    last_used[l] := 1;
  end;
  fill_busy := false;
  undefine fill_list;
  undefine fill_half;
  undefine queue;
  queue_count := 0;
  running := false;
  undefine run_entry;
  undefine run_strip;
  undefine run_row;
  early := false;
  undefine early_entry;
  undefine early_strip;
  prologue := false;
  waiting := 0;
  wait_strip := 0;
  for s : 0..1 do
    undefine reads[s];
    reads[s].valid := false;
  end;
  for s : 1..RELD do
    undefine releases[s];
    releases[s].valid := false;
  end;
  for s : 1..POPD do
    undefine pops[s];
    pops[s].valid := false;
    pops[s].discard := 0;
  end;
  for a : addr_t do
    undefine fifo[a].pos;
    fifo[a].held := false;
  end;
  write_pos := 0;
  free_pos  := 0;
  used      := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "FIFO count matches held entries"
  used = (fifo[0].held ? 1 : 0) + (fifo[1].held ? 1 : 0) +
         (fifo[2].held ? 1 : 0) + (fifo[3].held ? 1 : 0);

liveness "every command issues and every fill completes"
  cmd = NONE & queue_count = 0 & !running & !prologue & !fill_busy;
