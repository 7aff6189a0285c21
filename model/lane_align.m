-- ============================================================================
-- lane_align.m : lane framing, deskew and alignment protocol
-- ============================================================================

-- Two lanes, one lagging the other by SKEW words, at equal word rates.
-- One rule is one lane word time. Each lane's crossing into core_clk may
-- take one extra tick, chosen freely, which stands for the synchroniser.
-- A lane reset clears both sides of the lane at once, between any two word
-- times, so it can land before, during or after a start's way to the lanes.

const
  LINE_WORDS : 3;
  MIN_IDLE   : 2;
  DEPTH      : 4;
  EB_SLOTS   : 3;
  NTAG       : 4;
  SKEW       : 2;
  SKEW_RULE  : true;
  -- an enabled lane that loses its lock has every lane flushed
  LOCK_RULE  : true;
  -- a lane begins a row at every start it receives, with or without its line
  ROW_RULE   : true;
  -- word times from the last marker's arrival to the start at the lanes
  START_LATENCY : 3;

type
  lane_t    : 0..1;
  tag_t     : 0..NTAG-1;
  phase_t   : enum { P_MARK, P_DATA, P_IDLE };
  frame_t   : enum { F_HUNT, F_PROBATION, F_LINE, F_GAP };
  kind_t    : enum { E_MARK, E_DATA };
  entry_t   : record kind : kind_t; tag : tag_t; end;
  class_t   : 0..2;
  eb_t      : record count : 0..EB_SLOTS; slot : array [0..EB_SLOTS-1] of entry_t; end;
  fifo_t    : record count : 0..DEPTH; slot : array [0..DEPTH-1] of tag_t; end;

  source_t  : record
                phase    : phase_t;
                count    : 0..LINE_WORDS + MIN_IDLE + SKEW;
                line     : tag_t;
                first    : boolean;
                faults   : 0..1;
                special  : boolean;
              end;

  lane_st_t : record
                enabled  : boolean;
                frame    : frame_t;
                locked   : boolean;
                idles    : 0..MIN_IDLE;
                words    : 0..LINE_WORDS;
                eb       : eb_t;
                queued   : boolean;
                tag      : tag_t;
                pushing  : 0..LINE_WORDS;
                waiting  : 0..DEPTH;
                fifo     : fifo_t;
                running  : boolean;
                remain   : 0..LINE_WORDS;
                run_tag  : tag_t;
                delayed  : boolean;
              end;

var
  src         : array [lane_t] of source_t;
  lane        : array [lane_t] of lane_st_t;
  start_pulse : boolean;
  start_stage : 0..START_LATENCY;
  flush_pulse : boolean;
  flush_req   : boolean;
  last_enabled: array [lane_t] of boolean;
  starting    : array [lane_t] of boolean;
  report_seen : array [lane_t] of boolean;
  -- rows that a decided start still owes, and the tag of the last start
  row_owed    : array [lane_t] of boolean;
  last_tag    : tag_t;
  skipped     : boolean;

-- word from the source, advancing it
procedure emit(l : lane_t; class : class_t; corrupt : boolean; var kind : kind_t;
               var is_idle : boolean; var is_marker : boolean; var tag : tag_t);
begin
  is_idle := false;
  is_marker := false;
  kind := E_DATA;
  tag := src[l].line;
  switch src[l].phase
  case P_MARK:
    if corrupt & src[l].faults > 0 then
      src[l].faults := src[l].faults - 1;
    else
      is_marker := true;
      kind := E_MARK;
    endif;
    src[l].phase := P_DATA;
    src[l].count := 0;
  case P_DATA:
    -- a data word may carry the idle or marker code, once a line here:
    -- data that imitates a whole gap and marker is outside this model
    if class != 0 & !src[l].special then
      is_idle := (class = 1);
      is_marker := (class = 2);
      src[l].special := true;
    endif;
    src[l].count := src[l].count + 1;
    if src[l].count = LINE_WORDS then
      src[l].phase := P_IDLE;
      src[l].count := 0;
    endif;
  case P_IDLE:
    is_idle := true;
    src[l].count := src[l].count + 1;
    if (src[l].first & src[l].count = MIN_IDLE + SKEW * l) | (!src[l].first & src[l].count = MIN_IDLE) then
      src[l].phase := P_MARK;
      src[l].special := false;
      src[l].first := false;
      src[l].count := 0;
      src[l].line := (src[l].line + 1) % NTAG;
    endif;
  endswitch;
end;

procedure eb_push(l : lane_t; kind : kind_t; tag : tag_t);
begin
  assert lane[l].eb.count < EB_SLOTS "elastic buffer overflow";
  lane[l].eb.slot[lane[l].eb.count].kind := kind;
  lane[l].eb.slot[lane[l].eb.count].tag := tag;
  lane[l].eb.count := lane[l].eb.count + 1;
end;

-- lane_clk side: framing, examines nothing inside a line
procedure frame_word(l : lane_t; in_line : boolean; is_idle : boolean; is_marker : boolean; tag : tag_t);
begin
  if !lane[l].enabled then
    lane[l].frame := F_HUNT;
    lane[l].idles := 0;
    lane[l].locked := false;
    return;
  endif;
  switch lane[l].frame
  case F_PROBATION, F_LINE:
    if lane[l].frame = F_LINE then
      eb_push(l, E_DATA, tag);
    endif;
    lane[l].words := lane[l].words + 1;
    if lane[l].words = LINE_WORDS then
      lane[l].frame := F_GAP;
      lane[l].idles := 0;
    endif;
  case F_HUNT:
    if is_marker & lane[l].idles = MIN_IDLE then
      lane[l].frame := F_PROBATION;
      lane[l].words := 0;
    elsif is_idle then
      if lane[l].idles < MIN_IDLE then lane[l].idles := lane[l].idles + 1; endif;
    else
      lane[l].idles := 0;
    endif;
  case F_GAP:
    if is_marker & lane[l].idles = MIN_IDLE then
      lane[l].frame := F_LINE;
      lane[l].words := 0;
      lane[l].locked := true;
      eb_push(l, E_MARK, tag);
    elsif is_idle then
      if lane[l].idles < MIN_IDLE then lane[l].idles := lane[l].idles + 1; endif;
    else
      -- framing error, hunt again
      lane[l].frame := F_HUNT;
      lane[l].idles := 0;
      lane[l].locked := false;
    endif;
  endswitch;
end;

procedure eb_pop(l : lane_t; var e : entry_t);
begin
  e := lane[l].eb.slot[0];
  for i : 0..EB_SLOTS-2 do
    if i + 1 < lane[l].eb.count then
      lane[l].eb.slot[i] := lane[l].eb.slot[i+1];
    else
      undefine lane[l].eb.slot[i];
    endif;
  endfor;
  undefine lane[l].eb.slot[EB_SLOTS-1];
  lane[l].eb.count := lane[l].eb.count - 1;
end;

procedure fifo_push(l : lane_t; t : tag_t);
begin
  assert lane[l].fifo.count < DEPTH "deskew overflow";
  lane[l].fifo.slot[lane[l].fifo.count] := t;
  lane[l].fifo.count := lane[l].fifo.count + 1;
end;

procedure fifo_pop(l : lane_t; var t : tag_t);
begin
  assert lane[l].fifo.count > 0 "deskew underflow";
  t := lane[l].fifo.slot[0];
  for i : 0..DEPTH-2 do
    if i + 1 < lane[l].fifo.count then
      lane[l].fifo.slot[i] := lane[l].fifo.slot[i+1];
    else
      undefine lane[l].fifo.slot[i];
    endif;
  endfor;
  undefine lane[l].fifo.slot[DEPTH-1];
  lane[l].fifo.count := lane[l].fifo.count - 1;
end;

procedure flush_lane(l : lane_t);
begin
  lane[l].queued := false;
  undefine lane[l].tag;
  lane[l].pushing := 0;
  lane[l].waiting := 0;
  lane[l].fifo.count := 0;
  undefine lane[l].fifo.slot;
end;

procedure reset_lane(l : lane_t);
begin
  lane[l].frame := F_HUNT;
  lane[l].idles := 0;
  lane[l].words := 0;
  lane[l].locked := false;
  lane[l].eb.count := 0;
  undefine lane[l].eb.slot;
  flush_lane(l);
  lane[l].running := false;
  lane[l].remain := 0;
  undefine lane[l].run_tag;
  lane[l].delayed := false;
end;

procedure move_entry(l : lane_t);
var e : entry_t;
begin
  if lane[l].eb.count > 0 & lane[l].fifo.count < DEPTH then
    if lane[l].eb.slot[0].kind = E_MARK then
      if !lane[l].queued then
        eb_pop(l, e);
        lane[l].queued := true;
        lane[l].tag := e.tag;
        lane[l].pushing := LINE_WORDS;
        lane[l].waiting := 0;
      endif;
    else
      eb_pop(l, e);
      if lane[l].pushing > 0 then
        fifo_push(l, e.tag);
        lane[l].pushing := lane[l].pushing - 1;
        if lane[l].queued & lane[l].waiting < DEPTH then
          lane[l].waiting := lane[l].waiting + 1;
        endif;
      endif;
    endif;
  endif;
end;

-- core side: unpack, then marker detect and deskew push
procedure core_side(l : lane_t; delayed : boolean);
var t : tag_t;
begin
  if lane[l].running then
    fifo_pop(l, t);
    assert t = lane[l].run_tag "line words out of order or misaligned";
    lane[l].remain := lane[l].remain - 1;
    if lane[l].remain = 0 then
      lane[l].running := false;
      undefine lane[l].run_tag;
    endif;
  endif;

  -- core_clk is faster than lane_clk: up to two entries a word time,
  -- none when the synchroniser adds a cycle, never twice in a row
  if delayed & !lane[l].delayed then
    lane[l].delayed := true;
  else
    lane[l].delayed := false;
    for step : 0..1 do
      move_entry(l);
    endfor;
  endif;
end;

procedure aligner();
var all_queued : boolean;
var all_idle : boolean;
var any_enabled : boolean;
var same : boolean;
var skew_error : boolean;
var first_tag : tag_t;
var report : boolean;
begin
  flush_pulse := false;
  start_pulse := false;

  -- an enabled lane without lock asks for a flush at the report's rising edge
  for l : lane_t do
    report := lane[l].enabled & !lane[l].locked;
    if LOCK_RULE & report & !report_seen[l] then
      flush_req := true;
    endif;
    report_seen[l] := report;
  endfor;

  if start_stage > 0 then
    -- a decided start is in flight to the lanes
    start_stage := start_stage - 1;
    start_pulse := (start_stage = 0);
    return;
  endif;
  all_queued := true;
  all_idle := true;
  any_enabled := false;
  same := true;
  skew_error := false;
  undefine first_tag;
  for l : lane_t do
    if lane[l].enabled then
      if !any_enabled then
        any_enabled := true;
      endif;
      if lane[l].running then all_idle := false; endif;
      if !lane[l].queued then
        all_queued := false;
      else
        if isundefined(first_tag) then
          first_tag := lane[l].tag;
        elsif first_tag != lane[l].tag then
          same := false;
        endif;
      endif;
      if SKEW_RULE & lane[l].queued & lane[l].waiting >= DEPTH - 1 then
        skew_error := true;
      endif;
    endif;
    if lane[l].enabled != last_enabled[l] then
      flush_req := true;
    endif;
    last_enabled[l] := lane[l].enabled;
  endfor;
  -- once every lane has queued an equal tag the start only waits for idle
  if (skew_error & !all_queued) | (all_queued & !same) then
    flush_req := true;
  endif;
  if flush_req then
    if all_idle then
      flush_pulse := true;
      flush_req := false;
      undefine last_tag;
    endif;
  elsif any_enabled & all_queued & all_idle then
    start_stage := START_LATENCY - 1;
    for l : lane_t do
      starting[l] := lane[l].enabled;
      row_owed[l] := lane[l].enabled;
    endfor;
    if !isundefined(last_tag) & first_tag != (last_tag + 1) % NTAG then
      skipped := true;
    endif;
    last_tag := first_tag;
  endif;
end;

procedure apply_pulses();
begin
  for l : lane_t do
    if lane[l].enabled & flush_pulse then
      flush_lane(l);
    endif;
    -- only the lanes that took part in the decision start, and a lane
    -- reset since the decision leaves the unpacker no line to start
    if starting[l] & start_pulse then
      if ROW_RULE | lane[l].queued then
        row_owed[l] := false;
      endif;
      if lane[l].queued then
        lane[l].running := true;
        lane[l].remain := LINE_WORDS;
        lane[l].run_tag := lane[l].tag;
        lane[l].queued := false;
        undefine lane[l].tag;
        lane[l].waiting := 0;
      endif;
    endif;
  endfor;
end;

startstate
begin
  for l : lane_t do
    src[l].phase := P_IDLE;
    src[l].count := 0;
    src[l].line := 0;
    src[l].first := true;
    src[l].faults := 1;
    src[l].special := false;
    lane[l].enabled := false;
    lane[l].frame := F_HUNT;
    lane[l].locked := false;
    lane[l].idles := 0;
    lane[l].words := 0;
    lane[l].eb.count := 0;
    lane[l].queued := false;
    lane[l].pushing := 0;
    lane[l].waiting := 0;
    lane[l].fifo.count := 0;
    lane[l].running := false;
    lane[l].remain := 0;
    lane[l].delayed := false;
    last_enabled[l] := false;
    starting[l] := false;
    report_seen[l] := false;
    row_owed[l] := false;
  endfor;
  undefine last_tag;
  skipped := false;
  start_pulse := false;
  start_stage := 0;
  flush_pulse := false;
  flush_req := false;
end;

-- lanes are enabled at any word, in any order
ruleset l : lane_t do
  rule "enable lane"
    !lane[l].enabled
  ==>
    lane[l].enabled := true;
  endrule;
endruleset;

-- A lane reset takes the lane's one fault, in place of a corrupted marker.
-- Lanes reset in the same instant lose the same lines.
ruleset l : lane_t do
  rule "lane reset"
    src[l].faults > 0
  ==>
    src[l].faults := src[l].faults - 1;
    reset_lane(l);
  endrule;
endruleset;

rule "both lanes reset"
  src[0].faults > 0 & src[1].faults > 0
==>
  src[0].faults := src[0].faults - 1;
  src[1].faults := src[1].faults - 1;
  reset_lane(0);
  reset_lane(1);
endrule;

ruleset c0 : class_t; c1 : class_t; x0 : boolean; x1 : boolean; d0 : boolean; d1 : boolean do
  rule "word time"
    true
  ==>
  var kind : kind_t;
  var is_idle : boolean;
  var is_marker : boolean;
  var tag : tag_t;
  var in_line : boolean;
  begin
    apply_pulses();
    for l : lane_t do
      in_line := (src[l].phase = P_DATA);
      emit(l, (l = 0) ? c0 : c1, (l = 0) ? x0 : x1, kind, is_idle, is_marker, tag);
      frame_word(l, in_line, is_idle, is_marker, tag);
    endfor;
    core_side(0, d0);
    core_side(1, d1);
    aligner();
  endrule;
endruleset;

invariant "a started line is the same line in every lane"
  (lane[0].running & lane[1].running) -> (lane[0].run_tag = lane[1].run_tag);

invariant "every lane in a start begins its row"
  (start_stage = 0 & !start_pulse) -> (!row_owed[0] & !row_owed[1]);

invariant "starts with no flush between them take consecutive lines"
  !skipped;

liveness "lines keep starting in both lanes"
  lane[0].enabled & lane[1].enabled & lane[0].running & lane[1].running;
