-- ============================================================================
-- tile_protocol.m : tile fill and half ownership messages
-- ============================================================================

-- One list of the tile cache at the smallest size at which requests meet.
-- A fill is NREQ requests of NBEAT beats each, over NTAG fetch tags, so one
-- request waits for a tag and responses of two tags interleave. A tag names
-- a window of a picture store; the store's content is a version that
-- advances with each new-picture command, so a tag that survived one would
-- hit on old data.
--
-- Left out: the other list, whose strips only add time between two strips
-- of this one; pixel lines and record rows are not told apart; a strip is a
-- prologue read and two row reads, and a command has two strips. Releases
-- take effect with the last row read (seq_pipeline.m adds their delay).

const
  NWIN   : 2;
  NVER   : 2;
  NTAG   : 2;
  NREQ   : 3;
  NBEAT  : 2;
  QDEPTH : 2;
  NSTRIP : 2;
  NSEQ   : 2;

type
  half_t   : 0..1;
  win_t    : 0..NWIN-1;
  ver_t    : 0..NVER-1;
  tag_t    : 0..NTAG-1;
  req_t    : 0..NREQ-1;
  beat_t   : 0..NBEAT-1;
  seq_t    : 0..NSEQ-1;
  count_t  : 0..QDEPTH+2;
  qidx_t   : 0..QDEPTH-1;
  qcount_t : 0..QDEPTH;

  content_t : record
    win : win_t;
    ver : ver_t;
  end;

  half_state_t : enum { READY, FILLING };

  half_rec_t : record
    valid : boolean;
    tag   : win_t;
    state : half_state_t;
    count : count_t;
    gen   : boolean;
    data  : content_t;
    written : array [req_t] of array [beat_t] of boolean;
  end;

  entry_t : record
    half   : half_t;
    data   : content_t;
    gen    : boolean;
    seq    : seq_t;
  end;

  -- strip phase: 0 prologue not read, 1 prologue read, 2 first body row read
  phase_t : 0..2;

  tag_rec_t : record
    busy : boolean;
    req  : req_t;
    beat : beat_t;
  end;

  partner_rec_t : record
    busy : boolean;
    req  : req_t;
    data : content_t;
    beat : beat_t;
  end;

  command_kind_t : enum { PARTITION, NEW_PICTURE };

var
  -- command at the check step
  cmd_valid   : boolean;
  cmd_kind    : command_kind_t;
  cmd_win     : win_t;
  epoch       : ver_t;
  next_seq    : seq_t;

  halves      : array [half_t] of half_rec_t;
  last_used   : half_t;

  -- check step to fill engine
  start_valid : boolean;
  start_half  : half_t;
  start_data  : content_t;

  -- fill engine
  fill_busy   : boolean;
  fill_half   : half_t;
  fill_data   : content_t;
  fill_next   : 0..NREQ;
  fill_left   : 0..NREQ*NBEAT;
  tags        : array [tag_t] of tag_rec_t;

  -- fetch partner, one request held per tag
  partner     : array [tag_t] of partner_rec_t;

  -- fill engine to check step
  done_valid  : boolean;
  done_half   : half_t;

  -- issue queue and issue step
  queue       : array [qidx_t] of entry_t;
  queue_count : qcount_t;
  active      : boolean;
  act         : entry_t;
  act_strip   : 1..NSTRIP;
  act_phase   : phase_t;
  done_seq    : seq_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function is_free(h : half_t) : boolean;
begin
  return halves[h].count = 0 & halves[h].state = READY;
end;

function hits(h : half_t; w : win_t) : boolean;
begin
  return halves[h].valid & halves[h].tag = w;
end;

procedure push(h : half_t);
begin
  queue[queue_count].half   := h;
  queue[queue_count].data.win := cmd_win;
  queue[queue_count].data.ver := epoch;
  queue[queue_count].gen    := halves[h].gen;
  queue[queue_count].seq    := next_seq;
  queue_count := queue_count + 1;
  next_seq := (next_seq + 1) % NSEQ;
  halves[h].count := halves[h].count + 1;
  last_used := h;
end;

-- A strip reads line l of its half: data must be the command's own content.
procedure read_line(l : req_t);
var h : half_t;
begin
  h := act.half;
  if halves[h].state != READY then
    error "strip reads a half that is filling";
  end;
  for b : beat_t do
    if !halves[h].written[l][b] then
      error "strip reads a line that no fill wrote";
    end;
  end;
  if halves[h].data != act.data then
    error "strip reads data of another window or picture";
  end;
end;

procedure undefine_command();
begin
  undefine cmd_kind;
  undefine cmd_win;
end;

-- ============================================================================
-- Command source
-- ============================================================================

ruleset w : win_t do
  rule "partition command arrives"
    !cmd_valid
  ==>
  begin
    cmd_valid  := true;
    cmd_kind   := PARTITION;
    cmd_win    := w;
  end;
end;

rule "new-picture command arrives"
  !cmd_valid
==>
begin
  cmd_valid := true;
  cmd_kind  := NEW_PICTURE;
end;

-- ============================================================================
-- Check step
-- ============================================================================

rule "check new picture"
  cmd_valid & cmd_kind = NEW_PICTURE
==>
begin
  for h : half_t do
    halves[h].valid := false;
    undefine halves[h].tag;
  end;
  epoch := (epoch + 1) % NVER;
  cmd_valid := false;
  undefine_command();
end;

ruleset h : half_t do
  rule "check hit"
    cmd_valid & cmd_kind = PARTITION & queue_count < QDEPTH &
    hits(h, cmd_win)
  ==>
  begin
    push(h);
    cmd_valid := false;
    undefine_command();
  end;

  -- least recently used half first when both are free
  rule "check miss, fill"
    cmd_valid & cmd_kind = PARTITION & queue_count < QDEPTH &
    !hits(0, cmd_win) & !hits(1, cmd_win) &
    !fill_busy & !start_valid & !done_valid &
    is_free(h) & (h != last_used | !is_free(1 - h))
  ==>
  begin
    halves[h].valid    := true;
    halves[h].tag      := cmd_win;
    halves[h].state    := FILLING;
    halves[h].gen      := !halves[h].gen;
    start_valid := true;
    start_half  := h;
    start_data.win := cmd_win;
    start_data.ver := epoch;
    push(h);
    cmd_valid := false;
    undefine_command();
  end;
end;

-- Fill done message, taken by the check step
rule "fill done arrives"
  done_valid
==>
begin
  if halves[done_half].state != FILLING then
    error "fill done for a half that is not filling";
  end;
  halves[done_half].state := READY;
  done_valid := false;
  undefine done_half;
end;

-- ============================================================================
-- Fill engine
-- ============================================================================

rule "fill start arrives"
  start_valid
==>
begin
  if fill_busy then
    error "fill start while a fill runs";
  end;
  fill_busy := true;
  fill_half := start_half;
  fill_data := start_data;
  fill_next := 0;
  fill_left := NREQ * NBEAT;
  halves[start_half].data := start_data;
  for r : req_t do
    for b : beat_t do
      halves[start_half].written[r][b] := false;
    end;
  end;
  start_valid := false;
  undefine start_half;
  undefine start_data;
end;

-- lowest free tag
ruleset t : tag_t do
  rule "fill sends request"
    fill_busy & fill_next < NREQ & !tags[t].busy &
    forall u : tag_t do u < t -> tags[u].busy end
  ==>
  begin
    if partner[t].busy then
      error "request on a tag the partner still holds";
    end;
    tags[t].busy := true;
    tags[t].req  := fill_next;
    tags[t].beat := 0;
    partner[t].busy := true;
    partner[t].req  := fill_next;
    partner[t].data := fill_data;
    partner[t].beat := 0;
    fill_next := fill_next + 1;
  end;
end;

-- Partner answers any held tag; beats of one tag stay in order.
ruleset t : tag_t do
  rule "partner sends beat, fill writes it"
    partner[t].busy
  ==>
  var r : req_t; b : beat_t;
  begin
    if !fill_busy | !tags[t].busy then
      error "beat for a free tag";
    end;
    if tags[t].beat != partner[t].beat | tags[t].req != partner[t].req then
      error "beat out of order within a tag";
    end;
    r := tags[t].req;
    b := tags[t].beat;

    -- ownership: only commands checked against this fill may hold the half
    if active & act.half = fill_half & act.gen != halves[fill_half].gen then
      error "fill writes a half that a strip is reading";
    end;
    for i : qidx_t do
      if i < queue_count & queue[i].half = fill_half & queue[i].gen != halves[fill_half].gen then
        error "fill writes a half reserved by an earlier command";
      end;
    end;

    if partner[t].data != halves[fill_half].data then
      error "beat of another fill";
    end;
    halves[fill_half].written[r][b] := true;
    fill_left := fill_left - 1;

    if b = NBEAT - 1 then
      tags[t].busy := false;
      undefine tags[t].req;
      undefine tags[t].beat;
      partner[t].busy := false;
      undefine partner[t].req;
      undefine partner[t].data;
      undefine partner[t].beat;
    else
      tags[t].beat := b + 1;
      partner[t].beat := b + 1;
    end;
  end;
end;

rule "fill completes"
  fill_busy & fill_left = 0 & !done_valid
==>
begin
  done_valid := true;
  done_half  := fill_half;
  fill_busy  := false;
  undefine fill_half;
  undefine fill_data;
  undefine fill_next;
  undefine fill_left;
end;

-- ============================================================================
-- Issue step
-- ============================================================================

rule "issue takes next command"
  !active & queue_count > 0
==>
begin
  active    := true;
  act       := queue[0];
  act_strip := 1;
  act_phase := 0;
  for i : qidx_t do
    if i < QDEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QDEPTH - 1];
  queue_count := queue_count - 1;
end;

-- The prologue is read early during the previous strip, or by the strip
-- itself; in both cases the start condition is the half being READY then.
rule "prologue read"
  active & act_phase = 0 & halves[act.half].state = READY
==>
begin
  read_line(0);
  act_phase := 1;
end;

rule "body row read"
  active & act_phase = 1
==>
begin
  read_line(1);
  act_phase := 2;
end;

rule "last row read"
  active & act_phase = 2
==>
begin
  read_line(2);
  if act_strip = NSTRIP then
    if act.seq != done_seq then
      error "commands complete out of order";
    end;
    done_seq := (done_seq + 1) % NSEQ;
    halves[act.half].count := halves[act.half].count - 1;
    active := false;
    undefine act;
    undefine act_strip;
    undefine act_phase;
  else
    act_strip := act_strip + 1;
    act_phase := 0;
  end;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate "reset"
begin
  cmd_valid := false;
  undefine_command();
  epoch    := 0;
  next_seq := 0;
  done_seq := 0;
  for h : half_t do
    halves[h].valid := false;
    undefine halves[h].tag;
    halves[h].state := READY;
    halves[h].count := 0;
    halves[h].gen   := false;
    undefine halves[h].data;
    for r : req_t do
      for b : beat_t do
        halves[h].written[r][b] := false;
      end;
    end;
  end;
  last_used := 1;
  start_valid := false;
  undefine start_half;
  undefine start_data;
  fill_busy := false;
  undefine fill_half;
  undefine fill_data;
  undefine fill_next;
  undefine fill_left;
  for t : tag_t do
    tags[t].busy := false;
    undefine tags[t].req;
    undefine tags[t].beat;
    partner[t].busy := false;
    undefine partner[t].req;
    undefine partner[t].data;
    undefine partner[t].beat;
  end;
  done_valid := false;
  undefine done_half;
  undefine queue;
  queue_count := 0;
  active := false;
  undefine act;
  undefine act_strip;
  undefine act_phase;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "reservation count equals commands holding the half"
  forall h : half_t do
    halves[h].count =
      (active & act.half = h ? 1 : 0) +
      (queue_count > 0 & queue[0].half = h ? 1 : 0) +
      (queue_count > 1 & queue[1].half = h ? 1 : 0)
  end;

invariant "at most one fill"
  (start_valid ? 1 : 0) + (fill_busy ? 1 : 0) + (done_valid ? 1 : 0) <= 1;

invariant "a filling half is the fill's half"
  forall h : half_t do
    halves[h].state = FILLING ->
      ((start_valid & start_half = h) | (fill_busy & fill_half = h) | (done_valid & done_half = h))
  end;

liveness "every command issues and every fill completes"
  !cmd_valid & queue_count = 0 & !active & !fill_busy & !start_valid & !done_valid;
