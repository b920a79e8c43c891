const
  STRIPS : 2;
  WORDS : 18;
  LIMIT : 12;
  CONFIGS : 4;

  -- switches for the recorded cases
  EARLY_RESTART : false;
  SPLIT_SHRINKS : true;
  ROUND_TO_ROWS : true;
  CAPACITY_SHORT : 0;
  STALL_BEYOND_CAPACITY : false;

type
  Config : 0..CONFIGS-1;
  -- link 1 feeds the middle stage, link 2 the last stage
  Link : 1..2;
  Strip : 0..STRIPS-1;
  WordCount : 0..WORDS;
  Tag : 0..STRIPS*WORDS-1;
  Slot : 0..LIMIT-1;
  Level : 0..LIMIT;
  Amount : 1..LIMIT;
  Number : 0..255;
  Phase : enum { reading, shrinking, emitting, finished };

  Buffet : record
    word : array [Slot] of Tag;
    head : Slot;
    occupancy : Level;
    filled : WordCount;
    shrunk : WordCount;
  end;

  FillChannel : record
    word : array [Slot] of Tag;
    count : Level;
  end;

  CreditChannel : record
    amount : array [Slot] of Amount;
    count : Level;
  end;

  Window : record
    x : 0..7;
    y : 0..7;
    read : 0..15;
    step : 0..7;
    phase : Phase;
  end;

var
  config : Config;
  strip : Strip;
  buffet : array [Link] of Buffet;
  fill : array [Link] of FillChannel;
  credit : array [Link] of CreditChannel;
  counter : array [Link] of Level;
  sent : array [Link] of WordCount;
  window : array [Link] of Window;
  pending : 0..2;

-- configurations

function width(link : Link) : Number;
begin
  switch config
    case 0: if link = 1 then return 3; else return 3; end;
    case 1: if link = 1 then return 3; else return 1; end;
    case 2: if link = 1 then return 4; else return 2; end;
    case 3: if link = 1 then return 2; else return 2; end;
  end;
  return 0;
end;

function rows(link : Link) : Number;
begin
  switch config
    case 0: if link = 1 then return 5; else return 5; end;
    case 1: if link = 1 then return 6; else return 4; end;
    case 2: if link = 1 then return 4; else return 2; end;
    case 3: if link = 1 then return 4; else return 4; end;
  end;
  return 0;
end;

function kernel(link : Link) : Number;
begin
  switch config
    case 0: if link = 1 then return 1; else return 3; end;
    case 1: if link = 1 then return 3; else return 1; end;
    case 2: if link = 1 then return 3; else return 1; end;
    case 3: if link = 1 then return 1; else return 1; end;
  end;
  return 0;
end;

function stride(link : Link) : Number;
begin
  switch config
    case 0: if link = 1 then return 1; else return 2; end;
    case 1: if link = 1 then return 1; else return 2; end;
    case 2: if link = 1 then return 1; else return 1; end;
    case 3: if link = 1 then return 1; else return 2; end;
  end;
  return 0;
end;

function pixel_words(link : Link) : Number;
begin
  switch config
    case 0: if link = 1 then return 1; else return 1; end;
    case 1: if link = 1 then return 1; else return 2; end;
    case 2: if link = 1 then return 1; else return 1; end;
    case 3: if link = 1 then return 1; else return 2; end;
  end;
  return 0;
end;

-- geometry

function out_width(link : Link) : Number;
begin
  return (width(link) - kernel(link)) / stride(link) + 1;
end;

function out_rows(link : Link) : Number;
begin
  return (rows(link) - kernel(link)) / stride(link) + 1;
end;

function strip_words(link : Link) : Number;
begin
  return width(link) * rows(link) * pixel_words(link);
end;

function row_words(link : Link) : Number;
begin
  return width(link) * pixel_words(link);
end;

function span(link : Link) : Number;
var words : Number;
begin
  words := ((kernel(link) - 1) * width(link) + kernel(link)) * pixel_words(link);
  if stride(link) = 2 then
    words := words + row_words(link);
  end;
  return words;
end;

function capacity(link : Link) : Number;
var words : Number;
begin
  words := span(link);
  if ROUND_TO_ROWS then
    words := (words + row_words(link) - 1) / row_words(link) * row_words(link);
  end;
  if words > LIMIT then
    words := LIMIT;
  end;
  return words - CAPACITY_SHORT;
end;

function window_reads(link : Link) : Number;
begin
  return kernel(link) * kernel(link) * pixel_words(link);
end;

function read_offset(link : Link; read : Number) : Number;
var row_length, ky, kx, word : Number;
begin
  row_length := kernel(link) * pixel_words(link);
  ky := read / row_length;
  kx := (read % row_length) / pixel_words(link);
  word := read % pixel_words(link);
  return (ky * width(link) + kx) * pixel_words(link) + word;
end;

-- shrinks after the pixel at x, y: the rest of the row from the head, then
-- whole rows one at a time
function row_rest(link : Link) : Number;
begin
  return (width(link) - (out_width(link) - 1) * stride(link)) * pixel_words(link);
end;

function extra_rows(link : Link) : Number;
begin
  if window[link].x < out_width(link) - 1 | !SPLIT_SHRINKS then
    return 0;
  elsif window[link].y < out_rows(link) - 1 then
    return stride(link) - 1;
  else
    return rows(link) - window[link].y * stride(link) - 1;
  end;
end;

function shrink_amount(link : Link) : Number;
begin
  if window[link].x < out_width(link) - 1 then
    return stride(link) * pixel_words(link);
  elsif window[link].step > 0 then
    return row_words(link);
  elsif SPLIT_SHRINKS then
    return row_rest(link);
  elsif window[link].y < out_rows(link) - 1 then
    return row_rest(link) + (stride(link) - 1) * row_words(link);
  else
    return strip_words(link) - buffet[link].shrunk;
  end;
end;

function in_flight_credit(link : Link) : Number;
var total : Number;
begin
  total := 0;
  for i : Slot do
    if i < credit[link].count then
      total := total + credit[link].amount[i];
    end;
  end;
  return total;
end;

function strip_done(link : Link) : boolean;
begin
  if EARLY_RESTART then
    return window[link].phase = finished & sent[link] = strip_words(link);
  end;
  return window[link].phase = finished & sent[link] = strip_words(link)
         & buffet[link].occupancy = 0 & counter[link] = capacity(link);
end;

-- actions

procedure send_word(link : Link);
begin
  assert fill[link].count < LIMIT "fill channel overflow";
  fill[link].word[fill[link].count] := strip * WORDS + sent[link];
  fill[link].count := fill[link].count + 1;
  sent[link] := sent[link] + 1;
  counter[link] := counter[link] - 1;
end;

procedure next_pixel(link : Link);
begin
  window[link].read := 0;
  if window[link].x < out_width(link) - 1 then
    window[link].x := window[link].x + 1;
    window[link].phase := reading;
  elsif window[link].y < out_rows(link) - 1 then
    window[link].x := 0;
    window[link].y := window[link].y + 1;
    window[link].phase := reading;
  else
    undefine window[link];
    window[link].phase := finished;
  end;
end;

-- a start clears the buffet pointers as well as reloading the counters
procedure start_strip();
begin
  for link : Link do
    counter[link] := capacity(link);
    sent[link] := 0;
    undefine buffet[link].word;
    buffet[link].head := 0;
    buffet[link].occupancy := 0;
    buffet[link].filled := 0;
    buffet[link].shrunk := 0;
    window[link].x := 0;
    window[link].y := 0;
    window[link].read := 0;
    window[link].step := 0;
    window[link].phase := reading;
  end;
  pending := 0;
end;

-- start states

ruleset c : Config do
  startstate "reset"
    config := c;
    strip := 0;
    for link : Link do
      undefine fill[link];
      fill[link].count := 0;
      undefine credit[link];
      credit[link].count := 0;
    end;
    start_strip();
  end;
end;

-- producers

rule "source sends"
  sent[1] < strip_words(1) & counter[1] > 0
==>
begin
  send_word(1);
end;

rule "middle stage sends"
  pending > 0 & counter[2] > 0
==>
begin
  send_word(2);
  pending := pending - 1;
end;

-- link delivery

ruleset link : Link do
  rule "fill arrives"
    fill[link].count > 0
  ==>
  var tag : Tag;
      tail : Slot;
  begin
    tag := fill[link].word[0];
    for i : Slot do
      if i + 1 < fill[link].count then
        fill[link].word[i] := fill[link].word[i + 1];
      end;
    end;
    fill[link].count := fill[link].count - 1;
    undefine fill[link].word[fill[link].count];

    if buffet[link].occupancy >= capacity(link) then
      error "fill with the buffet at capacity";
    end;
    if buffet[link].filled >= strip_words(link) then
      error "fill beyond the end of the strip";
    end;
    assert tag = strip * WORDS + buffet[link].filled "fill out of order";

    tail := (buffet[link].head + buffet[link].occupancy) % capacity(link);
    assert isundefined(buffet[link].word[tail]) "word overwritten before its shrink";
    buffet[link].word[tail] := tag;
    buffet[link].occupancy := buffet[link].occupancy + 1;
    buffet[link].filled := buffet[link].filled + 1;
  end;

  rule "credit arrives"
    credit[link].count > 0
  ==>
  var amount : Amount;
  begin
    amount := credit[link].amount[0];
    for i : Slot do
      if i + 1 < credit[link].count then
        credit[link].amount[i] := credit[link].amount[i + 1];
      end;
    end;
    credit[link].count := credit[link].count - 1;
    undefine credit[link].amount[credit[link].count];

    if counter[link] + amount > capacity(link) then
      error "credit beyond capacity";
    end;
    counter[link] := counter[link] + amount;
  end;
end;

-- window sequencers

ruleset link : Link do
  rule "read"
    window[link].phase = reading
    & (read_offset(link, window[link].read) < buffet[link].occupancy
       | (!STALL_BEYOND_CAPACITY & read_offset(link, window[link].read) >= capacity(link)))
  ==>
  var offset : Number;
      slot : Slot;
  begin
    offset := read_offset(link, window[link].read);
    if offset >= capacity(link) then
      error "read beyond capacity";
    end;

    slot := (buffet[link].head + offset) % capacity(link);
    assert !isundefined(buffet[link].word[slot]) "read of a free word";
    assert buffet[link].word[slot] = strip * WORDS + buffet[link].shrunk + offset
      "read returned the wrong word";

    if window[link].read + 1 < window_reads(link) then
      window[link].read := window[link].read + 1;
    else
      window[link].phase := shrinking;
    end;
  end;

  rule "shrink"
    window[link].phase = shrinking
    & (shrink_amount(link) <= buffet[link].occupancy
       | (!STALL_BEYOND_CAPACITY & shrink_amount(link) > capacity(link)))
  ==>
  var amount : Number;
  begin
    amount := shrink_amount(link);
    if amount > capacity(link) then
      error "shrink beyond capacity";
    end;
    assert amount > 0 "empty shrink";

    for i : Slot do
      if i < amount then
        undefine buffet[link].word[(buffet[link].head + i) % capacity(link)];
      end;
    end;
    buffet[link].head := (buffet[link].head + amount) % capacity(link);
    buffet[link].occupancy := buffet[link].occupancy - amount;
    buffet[link].shrunk := buffet[link].shrunk + amount;

    assert credit[link].count < LIMIT "credit channel overflow";
    credit[link].amount[credit[link].count] := amount;
    credit[link].count := credit[link].count + 1;

    if window[link].step < extra_rows(link) then
      window[link].step := window[link].step + 1;
    elsif link = 1 then
      window[link].step := 0;
      window[link].phase := emitting;
    else
      window[link].step := 0;
      next_pixel(link);
    end;
  end;
end;

rule "middle stage emits a pixel"
  window[1].phase = emitting & pending = 0
==>
begin
  pending := pixel_words(2);
  next_pixel(1);
end;

-- strips

rule "next strip"
  strip < STRIPS - 1 & strip_done(1) & strip_done(2)
==>
begin
  strip := strip + 1;
  start_strip();
end;

-- properties

invariant "credits conserved"
  forall link : Link do
    counter[link] + in_flight_credit(link) + fill[link].count + buffet[link].occupancy
      = capacity(link)
  end;

liveness "run completes"
  strip = STRIPS - 1 & strip_done(1) & strip_done(2);
